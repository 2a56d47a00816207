`timescale 1ns/1ps

module dfa_engine_tb;

  localparam int RESCAN_OVERHEAD = 4;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int ROW_SPACING = 10;
  localparam int ENABLE_CLEAR_WAIT = 16;
  localparam int READY_AFTER_RESET = 10;
  // with the enable set, in_ready rises at this edge after the first edge that samples rst_n high
  localparam int READY_RELEASE_EDGE = 8;
  localparam int RING_FIRST_EDGE = 4;
  localparam int ENABLE_SYNC_MARGIN = 10;
  localparam int MAX_FRAMES = 16384;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_TRANS = 4'd3;
  localparam logic [3:0] OP_CLASS = 4'd4;

  localparam logic [8:0] REG_ID = 9'h00;
  localparam logic [8:0] REG_CTRL = 9'h01;
  localparam logic [8:0] REG_STATUS = 9'h02;
  localparam logic [8:0] REG_GUESS = 9'h03;
  localparam logic [8:0] REG_PACKETS = 9'h04;
  localparam logic [8:0] REG_ERRORS = 9'h05;

  localparam int EXPECT_ACCEPT = 0;
  localparam int EXPECT_REFUSE = 1;
  localparam int EXPECT_ANY = 2;

  // ports

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [127:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_start = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_start;
  logic [15:0] ring_out_data;
  logic [79:0] scan_in = '0;
  logic [79:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  dfa_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_first(in_first),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // run settings

  string test_name = "lengths";
  int seed = 1;
  real clk_period = 1.0;
  real ring_period = 5.0;
  real ring_phase = 1.3;
  int error_count = 0;

  // random numbers from an own xorshift, so that a run repeats from its seed alone
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR %0t ns [%s] %s", $realtime, test_name, message);
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d) ^ 64'h1;
    repeat (4) void'(random32());
    // odd offset and a slight drift, so that the ring edges walk across the clk edges
    ring_phase = 1.37 + 0.1 * real'(random32() % 31) + clk_period * 0.013;
    ring_period = 5.0 + 0.001 * real'(seed % 7);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // tables: wanted contents, the engine's contents as far as known, and the rows in use

  logic [7:0] want_trans [0:4095];
  logic [6:0] want_class [0:255];
  bit need_trans_row [0:511];
  bit need_class_row [0:63];
  logic [7:0] ref_trans [0:4095];
  logic [6:0] ref_class [0:255];
  bit known_trans_row [0:511];
  bit known_class_row [0:63];

  int lanes = 4;
  int total_lanes = 16;
  logic [6:0] dfa_states [$];
  logic [7:0] alphabet [$];
  logic [6:0] guess_state = '0;
  logic [6:0] active_guess = '0;

  function automatic int chunk_of(input int length);
    return 16 * ((length + 16 * total_lanes - 1) / (16 * total_lanes));
  endfunction

  function automatic logic [63:0] trans_row_value(input int row);
    logic [63:0] value;
    for (int entry = 0; entry < 8; entry++)
      value[8 * entry +: 8] = want_trans[32 * (row >> 2) + 8 * (row & 3) + entry];
    return value;
  endfunction

  function automatic logic [63:0] class_row_value(input int row);
    logic [63:0] value = '0;
    for (int entry = 0; entry < 4; entry++)
      value[7 * entry +: 7] = want_class[4 * row + entry];
    return {36'b0, value[27:16], value[15:0]};
  endfunction

  function automatic void clear_wanted();
    for (int row = 0; row < 512; row++) need_trans_row[row] = 1'b0;
    for (int row = 0; row < 64; row++) need_class_row[row] = 1'b0;
    dfa_states.delete();
    alphabet.delete();
  endfunction

  function automatic void set_trans(input logic [6:0] state, input int klass, input logic [6:0] next,
                                    input bit accept);
    want_trans[32 * state + klass] = {accept, next};
    for (int group = 0; group < 4; group++) need_trans_row[{state, 2'(group)}] = 1'b1;
  endfunction

  function automatic void set_class(input logic [7:0] value, input int klass);
    // the two high bits of an entry are not part of the class
    want_class[value] = {2'(random32()), 5'(klass)};
    need_class_row[value[7:2]] = 1'b1;
    alphabet.push_back(value);
  endfunction

  function automatic void pick_states(input int count);
    bit used [0:127];
    for (int state = 0; state < 128; state++) used[state] = 1'b0;
    while (dfa_states.size() < count) begin
      logic [6:0] state = 7'(random32());
      if (!used[state]) begin
        used[state] = 1'b1;
        dfa_states.push_back(state);
      end
    end
    // rows of a used state are written whole, unused classes lead to the first state
    foreach (dfa_states[index])
      for (int klass = 0; klass < 32; klass++)
        set_trans(dfa_states[index], klass, dfa_states[0], 1'b0);
  endfunction

  function automatic void pick_bytes(input int rows, input int classes);
    bit used [0:63];
    int picked = 0;
    for (int row = 0; row < 64; row++) used[row] = 1'b0;
    while (picked < rows) begin
      int row = int'(random32() % 64);
      if (!used[row]) begin
        used[row] = 1'b1;
        picked++;
        for (int entry = 0; entry < 4; entry++)
          set_class(8'(4 * row + entry), int'(random32() % classes));
      end
    end
  endfunction

  function automatic void build_random_dfa(input int states, input int byte_rows, input int accept_percent);
    clear_wanted();
    pick_states(states);
    pick_bytes(byte_rows, 32);
    foreach (dfa_states[index])
      for (int klass = 0; klass < 32; klass++)
        set_trans(dfa_states[index], klass, dfa_states[random32() % dfa_states.size()], chance(accept_percent));
    guess_state = dfa_states[random32() % dfa_states.size()];
  endfunction

  // every class permutes the states, so a rescan from a wrong state never meets the log
  function automatic void build_permutation_dfa(input int states, input int classes);
    int order [$];
    clear_wanted();
    pick_states(states);
    pick_bytes(6, classes);
    for (int klass = 0; klass < classes; klass++) begin
      order.delete();
      for (int index = 0; index < states; index++) order.push_back(index);
      for (int index = states - 1; index > 0; index--) begin
        int other = int'(random32() % (index + 1));
        int keep = order[index];
        order[index] = order[other];
        order[other] = keep;
      end
      for (int index = 0; index < states; index++)
        set_trans(dfa_states[index], klass, dfa_states[order[index]], chance(2));
    end
    guess_state = dfa_states[random32() % states];
  endfunction

  // States 0 to 4 of the list are the true set and 5 to 9 the guess set, with the guess state 5. Every class but
  // that of sync_byte permutes each set within itself, so a first pass from the guess meets the true path only
  // behind sync_byte, which takes every state to state 0.
  logic [7:0] sync_byte;

  function automatic void build_workload_dfa();
    int order [$];
    clear_wanted();
    pick_states(10);
    pick_bytes(4, 32);
    sync_byte = alphabet[random32() % alphabet.size()];
    for (int klass = 0; klass < 32; klass++)
      for (int group = 0; group < 2; group++) begin
        order = '{0, 1, 2, 3, 4};
        for (int index = 4; index > 0; index--) begin
          int other = int'(random32() % (index + 1));
          int keep = order[index];
          order[index] = order[other];
          order[other] = keep;
        end
        for (int index = 0; index < 5; index++)
          set_trans(dfa_states[5 * group + index], klass, dfa_states[5 * group + order[index]], chance(2));
      end
    foreach (dfa_states[index])
      set_trans(dfa_states[index], int'(want_class[sync_byte][4:0]), dfa_states[0], 1'b0);
    for (int index = 0; index < alphabet.size(); index++)
      if (alphabet[index] != sync_byte && want_class[alphabet[index]][4:0] == want_class[sync_byte][4:0])
        want_class[alphabet[index]][4:0] = want_class[sync_byte][4:0] ^ 5'd1;
    guess_state = dfa_states[5];
  endfunction

  // neutral, to_guess and to_other bytes; probe bytes add an accept and a change of state
  logic [7:0] neutral_byte;
  logic [7:0] to_guess_byte;
  logic [7:0] to_other_byte;
  logic [7:0] probe_accept_byte;
  logic [7:0] probe_state_byte;

  function automatic void build_timing_dfa();
    int row;
    clear_wanted();
    pick_states(3);
    row = int'(random32() % 64);
    neutral_byte = 8'(4 * row);
    to_guess_byte = 8'(4 * row + 1);
    to_other_byte = 8'(4 * row + 2);
    set_class(neutral_byte, 5);
    set_class(to_guess_byte, 17);
    set_class(to_other_byte, 30);
    set_class(8'(4 * row + 3), 5);
    foreach (dfa_states[index]) begin
      set_trans(dfa_states[index], 5, dfa_states[index], 1'b0);
      set_trans(dfa_states[index], 17, dfa_states[0], 1'b0);
      set_trans(dfa_states[index], 30, dfa_states[1], 1'b0);
    end
    guess_state = dfa_states[0];
  endfunction

  // the probe row {state 0, group 0} holds class 1 (accept) and class 6 (to state 1)
  function automatic void build_probe_dfa(input bit new_row);
    int row;
    clear_wanted();
    pick_states(2);
    row = int'(random32() % 64);
    neutral_byte = 8'(4 * row);
    probe_accept_byte = 8'(4 * row + 1);
    probe_state_byte = 8'(4 * row + 2);
    set_class(neutral_byte, 0);
    set_class(probe_accept_byte, 1);
    set_class(probe_state_byte, 6);
    set_class(8'(4 * row + 3), 0);
    foreach (dfa_states[index])
      for (int klass = 0; klass < 32; klass++)
        set_trans(dfa_states[index], klass, dfa_states[index], 1'b0);
    set_probe_row(new_row);
    guess_state = dfa_states[0];
  endfunction

  function automatic void set_probe_row(input bit new_row);
    set_trans(dfa_states[0], 1, dfa_states[0], new_row);
    set_trans(dfa_states[0], 6, new_row ? dfa_states[1] : dfa_states[0], 1'b0);
  endfunction

  // DFA for "ab" (states 0, 1, 2) with 'z' back to state 0, as in the model's directed cases
  function automatic void build_ab_dfa();
    clear_wanted();
    for (int state = 0; state < 3; state++) begin
      dfa_states.push_back(7'(state));
      for (int klass = 0; klass < 32; klass++) set_trans(7'(state), klass, 7'd0, 1'b0);
      set_trans(7'(state), 1, 7'd1, 1'b0);
      set_trans(7'(state), 2, state == 1 ? 7'd2 : 7'd0, state == 1);
    end
    for (int value = 8'h60; value < 8'h64; value++) set_class(8'(value), 0);
    for (int value = 8'h78; value < 8'h7c; value++) set_class(8'(value), 0);
    want_class[8'h61][4:0] = 5'd1;
    want_class[8'h62][4:0] = 5'd2;
    want_class[8'h7a][4:0] = 5'd3;
    guess_state = 7'd1;
  endfunction

  // The five states are G and H (the guess pair), A and B (the true pair) and S (merged). swap_byte exchanges the
  // two states of each pair, so the pairs never meet until merge_byte or exit_byte. accept_byte accepts in S and
  // in the guess pair, which gives the first pass accepts that the true path does not have.
  logic [7:0] merge_byte;
  logic [7:0] exit_byte;
  logic [7:0] accept_byte;
  logic [7:0] swap_byte;

  // Labels in the order G, H, A, B, S. Each set spreads the ones over all seven bits, and G and A, H and B differ in
  // one bit, so that a log entry with that bit stuck reads as the true state and meets a first pass too early.
  logic [6:0] deep_labels [4][5] = '{
    '{7'h35, 7'h4a, 7'h15, 7'h4b, 7'h6c},
    '{7'h13, 7'h6c, 7'h1b, 7'h2c, 7'h7f},
    '{7'h4c, 7'h33, 7'h48, 7'h23, 7'h5a},
    '{7'h62, 7'h1d, 7'h60, 7'h5d, 7'h06}
  };

  function automatic void build_deep_dfa(input int label_set);
    int classes [$];
    int row, other;
    clear_wanted();
    foreach (deep_labels[label_set][index]) begin
      dfa_states.push_back(deep_labels[label_set][index]);
      for (int klass = 0; klass < 32; klass++)
        set_trans(deep_labels[label_set][index], klass, deep_labels[label_set][0], 1'b0);
    end
    while (classes.size() < 5) begin
      int klass = int'(random32() % 32);
      bit fresh = 1'b1;
      foreach (classes[index]) if (classes[index] == klass) fresh = 1'b0;
      if (fresh) classes.push_back(klass);
    end
    row = int'(random32() % 64);
    other = (row + 1 + int'(random32() % 63)) % 64;
    neutral_byte = 8'(4 * row);
    merge_byte = 8'(4 * row + 1);
    exit_byte = 8'(4 * row + 2);
    accept_byte = 8'(4 * row + 3);
    swap_byte = 8'(4 * other + int'(random32() % 4));
    for (int entry = 0; entry < 4; entry++) set_class(8'(4 * other + entry), classes[0]);
    set_class(neutral_byte, classes[0]);
    set_class(merge_byte, classes[1]);
    set_class(exit_byte, classes[2]);
    set_class(accept_byte, classes[3]);
    set_class(swap_byte, classes[4]);
    foreach (dfa_states[index]) begin
      set_trans(dfa_states[index], classes[0], dfa_states[index], 1'b0);
      set_trans(dfa_states[index], classes[1], dfa_states[4], 1'b0);
      set_trans(dfa_states[index], classes[2], dfa_states[2], 1'b0);
      set_trans(dfa_states[index], classes[3], dfa_states[index], index != 2 && index != 3);
      set_trans(dfa_states[index], classes[4], dfa_states[index == 4 ? 4 : index ^ 1], 1'b0);
    end
    guess_state = dfa_states[0];
  endfunction

  // keep_byte keeps both states, mark_byte keeps them and accepts from B alone, own_byte keeps them and accepts from
  // A alone, join_byte leads both to B, and marked_join_byte does so and accepts from B alone. The guess is B, so a
  // lane past lane 0 of a packet started in A rescans from A and meets its log behind the first join.
  localparam logic [6:0] SEGMENT_A = 7'd61;
  localparam logic [6:0] SEGMENT_B = 7'd66;
  logic [7:0] keep_byte;
  logic [7:0] mark_byte;
  logic [7:0] own_byte;
  logic [7:0] join_byte;
  logic [7:0] marked_join_byte;

  function automatic void build_segment_dfa();
    int row;
    clear_wanted();
    dfa_states.push_back(SEGMENT_A);
    dfa_states.push_back(SEGMENT_B);
    foreach (dfa_states[index])
      for (int klass = 0; klass < 32; klass++) set_trans(dfa_states[index], klass, dfa_states[index], 1'b0);
    row = int'(random32() % 64);
    keep_byte = 8'(4 * row);
    mark_byte = 8'(4 * row + 1);
    own_byte = 8'(4 * row + 2);
    join_byte = 8'(4 * row + 3);
    set_class(keep_byte, 0);
    set_class(mark_byte, 9);
    set_class(own_byte, 18);
    set_class(join_byte, 27);
    marked_join_byte = 8'(4 * ((row + 1) % 64));
    for (int entry = 0; entry < 4; entry++) set_class(8'(marked_join_byte + entry), entry == 0 ? 30 : 0);
    set_trans(SEGMENT_A, 30, SEGMENT_B, 1'b0);
    set_trans(SEGMENT_B, 30, SEGMENT_B, 1'b1);
    set_trans(SEGMENT_B, 9, SEGMENT_B, 1'b1);
    set_trans(SEGMENT_A, 18, SEGMENT_A, 1'b1);
    set_trans(SEGMENT_A, 27, SEGMENT_B, 1'b0);
    guess_state = SEGMENT_B;
  endfunction

  // swap_byte exchanges A and B, merge_byte leads both to A, mark_byte keeps them and accepts from B alone, and
  // keep_byte keeps them. The guess is A, so a rescan from B meets its log only behind the first merge_byte of its
  // chunk.
  localparam logic [6:0] SWAP_A = 7'd115;
  localparam logic [6:0] SWAP_B = 7'd29;

  function automatic void build_swap_dfa();
    int row;
    clear_wanted();
    dfa_states.push_back(SWAP_A);
    dfa_states.push_back(SWAP_B);
    foreach (dfa_states[index])
      for (int klass = 0; klass < 32; klass++) set_trans(dfa_states[index], klass, dfa_states[index], 1'b0);
    row = int'(random32() % 64);
    keep_byte = 8'(4 * row);
    swap_byte = 8'(4 * row + 1);
    merge_byte = 8'(4 * row + 2);
    mark_byte = 8'(4 * row + 3);
    set_class(keep_byte, 3);
    set_class(swap_byte, 12);
    set_class(merge_byte, 21);
    set_class(mark_byte, 30);
    set_trans(SWAP_A, 12, SWAP_B, 1'b0);
    set_trans(SWAP_B, 12, SWAP_A, 1'b0);
    set_trans(SWAP_B, 21, SWAP_A, 1'b0);
    set_trans(SWAP_B, 30, SWAP_B, 1'b1);
    guess_state = SWAP_A;
  endfunction

  // reference scan

  byte unsigned packet_bytes [0:8191];
  int unsigned table_misses = 0;

  task automatic reference_scan(input int length, input logic [6:0] start, output logic [6:0] final_state,
                                output bit match, output int offset);
    logic [6:0] state = start;
    match = 1'b0;
    offset = 0;
    for (int index = 0; index < length; index++) begin
      logic [7:0] value = packet_bytes[index];
      logic [4:0] klass = ref_class[value][4:0];
      logic [7:0] entry = ref_trans[{state, klass}];
      if (!known_class_row[value[7:2]] || !known_trans_row[{state, klass[4:3]}]) table_misses++;
      if (entry[7] && !match) begin
        match = 1'b1;
        offset = index;
      end
      state = entry[6:0];
    end
    final_state = state;
  endtask

  // reference path over send_bytes before they are sent
  task automatic send_path(input int count, input logic [6:0] start, output logic [6:0] final_state,
                           output int first_accept);
    logic [6:0] state = start;
    first_accept = -1;
    for (int index = 0; index < count; index++) begin
      logic [7:0] entry = ref_trans[{state, ref_class[send_bytes[index]][4:0]}];
      if (entry[7] && first_accept < 0) first_accept = index;
      state = entry[6:0];
    end
    final_state = state;
  endtask

  // ingress monitor and expected results

  typedef struct {
    logic [63:0] word;
    int unsigned descriptor_cycle;
    int unsigned last_cycle;
    int length;
  } expected_t;

  expected_t expected_queue [$];
  int sequence_count = 0;
  int model_errors = 0;
  int results_taken = 0;
  bit monitor_silent = 1'b1;
  bit monitor_open = 1'b0;
  bit monitor_illegal = 1'b0;
  logic [6:0] monitor_start;
  logic [31:0] monitor_tag;
  int monitor_length;
  int monitor_received;
  int unsigned monitor_descriptor_cycle;
  int unsigned rst_low_edges = 0;
  int unsigned rst_high_edges = 0;
  int unsigned first_beat_cycle = 0;
  bit first_beat_descriptor = 1'b0;
  logic [127:0] first_beat_data;
  int unsigned first_edge_takes = 0;
  int unsigned ready_drops = 0;
  int unsigned ready_rise_cycle = 0;
  int unsigned ready_rise_edge = 0;
  bit watch_first_beat = 1'b0;
  bit watch_ready_rise = 1'b0;
  bit descriptors_barred = 1'b0;
  bit bar_pending = 1'b0;
  int unsigned bar_from_cycle = 0;

  function automatic void push_result(input logic [6:0] final_state, input bit match, input int offset,
                                      input int status, input logic [31:0] tag, input int length);
    expected_t entry;
    entry.word = {tag, 8'(sequence_count), 3'(status), 13'(offset), match, final_state};
    entry.descriptor_cycle = monitor_descriptor_cycle;
    entry.last_cycle = cycle;
    entry.length = length;
    expected_queue.push_back(entry);
    sequence_count++;
    if (status != 0) model_errors++;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
      if (rst_low_edges == 1 && in_ready)
        fail($sformatf("in_ready high at the first clk edge of a core reset, in_valid %b", in_valid));
      if (rst_low_edges == 1 && out_valid)
        fail($sformatf("out_valid high at the first clk edge of a core reset, out_ready %b", out_ready));
      if (rst_low_edges == 1 && in_valid && in_ready) first_edge_takes++;
      if (rst_low_edges >= 2 && in_ready) fail("in_ready high during core reset");
      if (rst_low_edges >= 2 && out_valid) fail("out_valid high during core reset");
      monitor_silent = 1'b1;
      monitor_open = 1'b0;
      monitor_illegal = 1'b0;
      watch_first_beat = 1'b1;
      watch_ready_rise = 1'b1;
      expected_queue.delete();
      sequence_count = 0;
      model_errors = 0;
      results_taken = 0;
    end else begin
      rst_low_edges = 0;
      rst_high_edges++;
      if (rst_high_edges == 1) begin
        if (in_ready) fail("in_ready high at the first edge after the core reset release");
        if (out_valid) fail("out_valid high at the first edge after the core reset release");
      end
      if (in_ready && watch_ready_rise) begin
        ready_rise_cycle = cycle;
        ready_rise_edge = rst_high_edges;
        watch_ready_rise = 1'b0;
      end
      if (monitor_open && !in_ready) ready_drops++;
      if (in_valid && in_ready) begin
        if (watch_first_beat) begin
          first_beat_cycle = cycle;
          first_beat_descriptor = in_first;
          first_beat_data = in_data;
          watch_first_beat = 1'b0;
        end
        if (in_first && descriptors_barred)
          fail($sformatf("descriptor taken with the enable clear (tag %h)", in_data[63:32]));
        if (in_first) begin
          monitor_silent = 1'b0;
          monitor_illegal = 1'b0;
          if (monitor_open) push_result(monitor_start, 1'b0, 0, 2, monitor_tag, monitor_length);
          monitor_open = 1'b0;
          monitor_length = int'(in_data[12:0]);
          monitor_start = in_data[22:16];
          monitor_tag = in_data[63:32];
          monitor_descriptor_cycle = cycle;
          monitor_received = 0;
          if (monitor_length == 0 || monitor_length > 4096) begin
            push_result(monitor_start, 1'b0, 0, 1, monitor_tag, monitor_length);
            monitor_illegal = 1'b1;
          end else begin
            monitor_open = 1'b1;
          end
        end else if (monitor_open) begin
          for (int index = 0; index < 16; index++) packet_bytes[monitor_received + index] = in_data[8 * index +: 8];
          monitor_received += 16;
          if (monitor_received >= monitor_length) begin
            logic [6:0] final_state;
            bit match;
            int offset;
            reference_scan(monitor_length, monitor_start, final_state, match, offset);
            push_result(final_state, match, offset, 0, monitor_tag, monitor_length);
            monitor_open = 1'b0;
          end
        end else if (!monitor_silent && !monitor_illegal) begin
          model_errors++;
        end
      end
    end
  end

  // the enable reaches clk through a synchronizer, so descriptors are barred only after a margin
  always @(posedge clk)
    if (bar_pending && cycle >= bar_from_cycle) begin
      descriptors_barred = 1'b1;
      bar_pending = 1'b0;
    end

  function automatic void bar_descriptors();
    if (!descriptors_barred && !bar_pending) begin
      bar_pending = 1'b1;
      bar_from_cycle = cycle + ENABLE_SYNC_MARGIN;
    end
  endfunction

  function automatic void allow_descriptors();
    descriptors_barred = 1'b0;
    bar_pending = 1'b0;
  endfunction

  // egress monitor

  bit capture_on = 1'b0;
  bit relaxed_compare = 1'b0;
  logic [63:0] captured [$];
  int unsigned taken_cycles [$];
  int unsigned last_latency_descriptor = 0;
  int unsigned last_latency_beat = 0;
  bit was_stalled = 1'b0;
  logic [63:0] stalled_data;
  int unsigned valid_since = 0;
  bit valid_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      was_stalled = 1'b0;
      valid_seen = 1'b0;
    end else begin
      if (was_stalled && (!out_valid || out_data !== stalled_data))
        fail($sformatf("out_data changed while stalled: %h to %h valid %b", stalled_data, out_data, out_valid));
      if (out_valid && !valid_seen) begin
        valid_since = cycle;
        valid_seen = 1'b1;
      end
      if (out_valid && out_ready) begin
        expected_t entry;
        valid_seen = 1'b0;
        results_taken++;
        taken_cycles.push_back(cycle);
        if (capture_on) captured.push_back(out_data);
        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected result %h", out_data));
        end else begin
          entry = expected_queue.pop_front();
          last_latency_descriptor = valid_since - entry.descriptor_cycle;
          last_latency_beat = valid_since - entry.last_cycle;
          if (relaxed_compare ? out_data[63:21] !== entry.word[63:21] : out_data !== entry.word)
            fail($sformatf("result %h expected %h (length %0d)", out_data, entry.word, entry.length));
        end
      end
      was_stalled = out_valid && !out_ready;
      stalled_data = out_data;
    end
  end

  // ingress driver

  bit abandon_request = 1'b0;
  bit abort_descriptor = 1'b0;
  realtime driver_time = -1.0;
  bit packet_in_progress = 1'b0;
  int data_beats_sent = 0;
  int gap_percent = 0;
  int beat_wait_limit = 0;
  bit abandoned_on_reset = 1'b0;
  int unsigned tag_count = 0;
  byte unsigned send_bytes [0:8191];

  task automatic drive_beat(input bit first, input logic [127:0] data, output bit abandoned);
    int unsigned offered = cycle;
    abandoned = 1'b0;
    in_valid = 1'b1;
    in_first = first;
    in_data = data;
    forever begin
      @(posedge clk);
      if (in_ready && rst_n) break;
      if (abandon_request && !rst_n) begin
        abandon_request = 1'b0;
        abandoned_on_reset = 1'b1;
        abandoned = 1'b1;
        break;
      end
      if (abort_descriptor && first) begin
        abandoned = 1'b1;
        break;
      end
      if (beat_wait_limit > 0 && cycle - offered == beat_wait_limit)
        fail($sformatf("%s beat not taken within %0d cycles", first ? "descriptor" : "data", beat_wait_limit));
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data = {4{random32()}};

    // the next beat follows at once after a reset, so that it meets the first cycle of in_ready
    if (!abandoned_on_reset)
      while (chance(gap_percent)) @(negedge clk);
    driver_time = $realtime;
  endtask

  function automatic logic [127:0] descriptor(input int length, input logic [6:0] start, input logic [31:0] tag);
    logic [127:0] word = {random32(), random32(), random32(), random32()};
    word[12:0] = 13'(length);
    word[22:16] = start;
    word[63:32] = tag;
    return word;
  endfunction

  // sends a descriptor and beats data beats of send_bytes, bytes past length being junk
  task automatic send_packet(input int length, input logic [6:0] start, input int beats);
    bit abandoned;
    logic [127:0] word;
    tag_count++;
    packet_in_progress = 1'b1;
    data_beats_sent = 0;
    if (driver_time != $realtime) @(negedge clk);
    drive_beat(1'b1, descriptor(length, start, {tag_count[23:0], 8'(random32())}), abandoned);
    for (int beat = 0; beat < beats && !abandoned; beat++) begin
      for (int index = 0; index < 16; index++)
        word[8 * index +: 8] = (16 * beat + index < length) ? send_bytes[16 * beat + index] : 8'(random32());
      drive_beat(1'b0, word, abandoned);
      data_beats_sent++;
    end
    packet_in_progress = 1'b0;
  endtask

  task automatic send_legal(input int length, input logic [6:0] start);
    send_packet(length, start, (length + 15) / 16);
  endtask

  task automatic fill_random(input int length);
    for (int index = 0; index < length; index++)
      send_bytes[index] = alphabet[random32() % alphabet.size()];
  endtask

  task automatic send_stray_beats(input int count);
    bit abandoned;
    if (driver_time != $realtime) @(negedge clk);
    for (int beat = 0; beat < count; beat++) drive_beat(1'b0, {4{random32()}}, abandoned);
  endtask

  // egress driver

  int ready_percent = 100;

  initial begin
    forever begin
      @(negedge clk);
      out_ready = chance(ready_percent);
    end
  end

  // waits for every expected result, with a limit in cycles

  task automatic drain(input int limit);
    int unsigned begin_cycle = cycle;
    while (expected_queue.size() != 0 || monitor_open) begin
      @(posedge clk);
      if (cycle - begin_cycle > limit) begin
        fail($sformatf("%0d results missing after %0d cycles", expected_queue.size(), limit));
        expected_queue.delete();
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // ring monitor

  typedef struct {
    int id;
    logic [15:0] header;
    logic [63:0] value;
    int count;
  } frame_t;

  frame_t pending_frames [$];
  logic [15:0] frame_header_out [MAX_FRAMES];
  logic [15:0] frame_data_out [MAX_FRAMES];
  bit frame_done [MAX_FRAMES];
  bit frame_lost [MAX_FRAMES];
  int next_frame = 0;
  int assembled = 0;
  bit assembling = 1'b0;
  frame_t current_frame;
  int output_remaining = 0;
  bit output_cut = 1'b0;
  bit output_short = 1'b0;
  int unsigned ring_low_edges = 0;
  int unsigned stray_words = 0;

  function automatic int words_of(input logic [3:0] op);
    case (op)
      OP_WRITE, OP_READ: return 1;
      OP_TRANS: return 4;
      OP_CLASS: return 2;
      default: return 0;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
      if (ring_low_edges == 1 && ring_out_valid) fail("ring_out_valid high at the first ring_clk edge of a ring reset");
      if (ring_low_edges >= 2 && ring_out_valid) fail("ring_out_valid high during ring reset");
      bar_descriptors();
      foreach (pending_frames[index]) frame_lost[pending_frames[index].id] = 1'b1;
      pending_frames.delete();
      assembling = 1'b0;
      if (output_remaining != 0) output_cut = 1'b1;
    end else begin
      ring_low_edges = 0;
      if (ring_out_valid) begin

        // frame shape as the next device sees it
        if (ring_out_start) begin
          if (output_remaining != 0 && !output_cut && !output_short)
            fail($sformatf("ring_out frame cut short without a reset, header %h", ring_out_data));
          output_remaining = words_of(ring_out_data[15:12]);
          output_cut = 1'b0;
          output_short = 1'b0;
        end else if (output_remaining != 0) begin
          if (output_cut) fail("ring_out continues a frame cut by a ring reset");
          output_remaining--;
        end else begin
          stray_words++;
        end

        // pairing with the frames sent
        if (ring_out_start) begin
          if (assembling) fail("ring frame ended early");
          assembling = 1'b0;
          // frames that never came out are skipped, and their waiters see them lost
          while (pending_frames.size() != 0
                 && {pending_frames[0].header[15:12], pending_frames[0].header[9:0]} !== {ring_out_data[15:12], ring_out_data[9:0]}) begin
            frame_lost[pending_frames[0].id] = 1'b1;
            fail($sformatf("ring frame %h lost", pending_frames[0].header));
            void'(pending_frames.pop_front());
          end
          if (pending_frames.size() == 0) begin
            fail($sformatf("ring_out header %h with no frame sent", ring_out_data));
          end else begin
            current_frame = pending_frames.pop_front();
            assembled = 0;
            // a frame sent short is ended by the next header
            output_short = current_frame.count < words_of(current_frame.header[15:12]);
            frame_header_out[current_frame.id] = ring_out_data;
            if ({ring_out_data[15:12], ring_out_data[9:0]} !== {current_frame.header[15:12], current_frame.header[9:0]})
              fail($sformatf("ring_out header %h for sent %h", ring_out_data, current_frame.header));
            if (current_frame.count == 0) frame_done[current_frame.id] = 1'b1;
            else assembling = 1'b1;
          end
        end else if (assembling) begin
          if (current_frame.header[15:12] == OP_WRITE && current_frame.header[8:0] == REG_CTRL && !ring_out_data[0])
            bar_descriptors();
          if (current_frame.header[15:12] == OP_READ) frame_data_out[current_frame.id] = ring_out_data;
          else if (ring_out_data !== current_frame.value[16 * assembled +: 16])
            fail($sformatf("ring_out data %h for sent %h", ring_out_data, current_frame.value[16 * assembled +: 16]));
          assembled++;
          if (assembled == current_frame.count) begin
            assembling = 1'b0;
            frame_done[current_frame.id] = 1'b1;
          end
        end
      end
    end
  end

  // ring driver

  int unsigned last_row_end = 0;
  int unsigned last_ctrl_write = 0;
  bit ignore_spacing = 1'b0;

  function automatic int register_frame(input logic [15:0] header, input logic [63:0] value, input int words = -1);
    frame_t frame;
    int id = next_frame;
    next_frame++;
    if (next_frame >= MAX_FRAMES) begin
      fail("too many ring frames");
      next_frame = 0;
    end
    frame_done[id] = 1'b0;
    frame_lost[id] = 1'b0;
    frame.id = id;
    frame.header = header;
    frame.value = value;
    frame.count = words < 0 ? words_of(header[15:12]) : words;
    pending_frames.push_back(frame);
    return id;
  endfunction

  // table and GUESS writes keep the row spacing and the wait after a CTRL write unless told otherwise
  // fewer data words than the op carries send the frame short, and the next header ends it
  task automatic ring_send(input logic [3:0] op, input logic [8:0] address, input logic [63:0] value,
                           output int id, input logic [2:0] flags = 3'b000, input int gap = 0, input int words = -1);
    frame_t frame;
    bit table_op = op == OP_TRANS || op == OP_CLASS;
    bit ctrl_write = op == OP_WRITE && address == REG_CTRL;
    @(negedge ring_clk);
    if (table_op && !ignore_spacing)
      while (ring_cycle - last_row_end < ROW_SPACING) @(negedge ring_clk);
    if ((table_op || (op == OP_WRITE && address == REG_GUESS)) && !ignore_spacing)
      while (ring_cycle - last_ctrl_write < ENABLE_CLEAR_WAIT) @(negedge ring_clk);
    if (ctrl_write && value[0]) allow_descriptors();
    id = register_frame({op, flags, address}, value, words);
    frame.header = {op, flags, address};
    frame.count = words < 0 ? words_of(op) : words;
    ring_in_valid = 1'b1;
    ring_in_start = 1'b1;
    ring_in_data = frame.header;
    for (int word = 0; word < frame.count; word++) begin
      @(negedge ring_clk);
      ring_in_start = 1'b0;
      if (gap > 0) begin
        ring_in_valid = 1'b0;
        ring_in_data = 16'(random32());
        repeat (gap) @(negedge ring_clk);
        ring_in_valid = 1'b1;
      end
      ring_in_data = value[16 * word +: 16];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'(random32());
    if (table_op) last_row_end = ring_cycle;
    if (ctrl_write) last_ctrl_write = ring_cycle;
  endtask

  task automatic ring_wait(input int id);
    int unsigned begin_cycle = ring_cycle;
    while (!frame_done[id] && !frame_lost[id]) begin
      @(posedge ring_clk);
      if (ring_cycle - begin_cycle > 200) begin
        fail($sformatf("ring frame %0d never left the engine", id));
        frame_lost[id] = 1'b1;
      end
    end
  endtask

  task automatic reg_write(input logic [8:0] address, input logic [15:0] value, input int gap = 0);
    int id;
    ring_send(OP_WRITE, address, {48'b0, value}, id, 3'b000, gap);
    ring_wait(id);
  endtask

  // read frames are never refused, and leave with the flags they came with
  task automatic reg_read(input logic [8:0] address, output logic [15:0] value, input logic [2:0] flags = 3'b000,
                          input int gap = 0);
    int id;
    ring_send(OP_READ, address, {48'b0, 16'(random32())}, id, flags, gap);
    ring_wait(id);
    value = frame_lost[id] ? 16'hxxxx : frame_data_out[id];
    if (!frame_lost[id] && frame_header_out[id][11:9] !== flags)
      fail($sformatf("read of register %0h leaves with header %h", address, frame_header_out[id]));
    if (address == REG_CTRL && value[0] === 1'b0) bar_descriptors();
  endtask

  task automatic check_refused(input int id, input int outcome, input string what);
    ring_wait(id);
    if (frame_lost[id]) fail({what, " frame lost"});
    else if (outcome == EXPECT_ACCEPT && frame_header_out[id][11:10] != 2'b00)
      fail($sformatf("%s refused or dropped, header %h", what, frame_header_out[id]));
    else if (outcome == EXPECT_REFUSE && !frame_header_out[id][11])
      fail($sformatf("%s not refused, header %h", what, frame_header_out[id]));
  endtask

  task automatic write_trans_row(input int row, input int outcome, output int id);
    ring_send(OP_TRANS, 9'(row), trans_row_value(row), id);
    if (outcome == EXPECT_ACCEPT) begin
      for (int entry = 0; entry < 8; entry++)
        ref_trans[32 * (row >> 2) + 8 * (row & 3) + entry] = want_trans[32 * (row >> 2) + 8 * (row & 3) + entry];
      known_trans_row[row] = 1'b1;
    end
  endtask

  task automatic write_class_row(input int row, input int outcome, output int id);
    ring_send(OP_CLASS, 9'(row), class_row_value(row), id);
    if (outcome == EXPECT_ACCEPT) begin
      for (int entry = 0; entry < 4; entry++) ref_class[4 * row + entry] = want_class[4 * row + entry];
      known_class_row[row] = 1'b1;
    end
  endtask

  function automatic bit trans_row_differs(input int row);
    if (!known_trans_row[row]) return 1'b1;
    for (int entry = 0; entry < 8; entry++)
      if (ref_trans[32 * (row >> 2) + 8 * (row & 3) + entry] !== want_trans[32 * (row >> 2) + 8 * (row & 3) + entry])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit class_row_differs(input int row);
    if (!known_class_row[row]) return 1'b1;
    for (int entry = 0; entry < 4; entry++)
      if (ref_class[4 * row + entry] !== want_class[4 * row + entry]) return 1'b1;
    return 1'b0;
  endfunction

  // writes every needed row that differs, at the minimum spacing
  task automatic load_rows();
    int id;
    int ids [$];
    for (int row = 0; row < 64; row++)
      if (need_class_row[row] && class_row_differs(row)) begin
        write_class_row(row, EXPECT_ACCEPT, id);
        ids.push_back(id);
      end
    for (int row = 0; row < 512; row++)
      if (need_trans_row[row] && trans_row_differs(row)) begin
        write_trans_row(row, EXPECT_ACCEPT, id);
        ids.push_back(id);
      end
    foreach (ids[index]) check_refused(ids[index], EXPECT_ACCEPT, "table row");
  endtask

  task automatic read_status(output logic [15:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic wait_stopped(input int limit);
    logic [15:0] status;
    int unsigned begin_cycle = ring_cycle;
    forever begin
      read_status(status);
      if (status[0] === 1'b1) break;
      if (ring_cycle - begin_cycle > limit) begin
        fail("engine never reported stopped");
        break;
      end
    end
    while (ring_cycle - last_ctrl_write < ENABLE_CLEAR_WAIT) @(posedge ring_clk);
  endtask

  task automatic stop_engine();
    reg_write(REG_CTRL, 16'h0000);
    wait_stopped(20000);
  endtask

  task automatic start_engine();
    int id;
    ring_send(OP_WRITE, REG_GUESS, {57'b0, guess_state}, id);
    check_refused(id, EXPECT_ACCEPT, "GUESS write");
    reg_write(REG_CTRL, 16'h0001);
    active_guess = guess_state;
  endtask

  task automatic expect_status(input logic [2:0] value, input string what);
    logic [15:0] status;
    read_status(status);
    if (status[2:0] !== value) fail($sformatf("%s: STATUS %h, expected %h", what, status, value));
  endtask

  task automatic load_and_start();
    stop_engine();
    load_rows();
    expect_status(3'b001, "after table load");
    start_engine();
  endtask

  // a build for another lane count names it with +lanes, so that a copy which kept 4 lanes fails
  task automatic read_id();
    logic [15:0] id_value;
    int expected_lanes = 0;
    reg_read(REG_ID, id_value);
    if (id_value[15:4] !== 12'hdf1 || id_value[3:0] < 3 || id_value[3:0] > 6)
      fail($sformatf("ID reads %h", id_value));
    else
      lanes = int'(id_value[3:0]);
    total_lanes = 4 * lanes;
    if ($value$plusargs("lanes=%d", expected_lanes) && expected_lanes != lanes)
      fail($sformatf("ID gives %0d lanes, the build %0d", lanes, expected_lanes));
  endtask

  // every accepted packet is judged once stopped, taken or not
  task automatic check_counters();
    logic [15:0] value;
    reg_read(REG_PACKETS, value);
    if (value !== 16'(sequence_count)) fail($sformatf("PACKETS reads %0d, expected %0d", value, sequence_count));
    reg_read(REG_ERRORS, value);
    if (value !== 16'(model_errors)) fail($sformatf("ERRORS reads %0d, expected %0d", value, model_errors));
  endtask

  // resets

  task automatic core_reset(input int cycles);
    #(clk_period * (0.1 + 0.8 * real'(random32() % 100) / 100.0));
    rst_n = 1'b0;
    #(clk_period * real'(cycles));
    rst_n = 1'b1;
  endtask

  // both edges of the reset fall in the low phase of ring_clk, so that the edges after the release count exactly
  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    #(ring_period * (0.1 + 0.3 * real'(random32() % 100) / 100.0));
    ring_rst_n = 1'b0;
    #(ring_period * real'(cycles));
    ring_rst_n = 1'b1;
    last_ctrl_write = ring_cycle;
    last_row_end = 0;
  endtask

  // background traffic

  bit traffic_on = 1'b0;
  bit traffic_running = 1'b0;
  int traffic_max_length = 4096;

  task automatic traffic();
    traffic_running = 1'b1;
    while (traffic_on) begin
      int length = chance(30) ? random_range(1, 64) : random_range(1, traffic_max_length);
      fill_random(length);
      send_legal(length, dfa_states[random32() % dfa_states.size()]);
    end
    traffic_running = 1'b0;
  endtask

  // a descriptor that the engine does not take is withdrawn
  task automatic stop_traffic();
    traffic_on = 1'b0;
    abort_descriptor = 1'b1;
    wait (!traffic_running);
    abort_descriptor = 1'b0;
  endtask

  // tests

  task automatic random_packets(input int count, input int max_length);
    for (int packet = 0; packet < count; packet++) begin
      int length = random_range(1, max_length);
      fill_random(length);
      send_legal(length, dfa_states[random32() % dfa_states.size()]);
    end
  endtask

  // Every lane but lane 0 rescans once and meets its log at the end of segment 3, the latest that the
  // throughput goal allows, because the only sync_byte of a chunk is one of its bytes 12 to 15.
  task automatic test_workload();
    int packets = 40;
    int warm = 8;
    int chunk = chunk_of(1536);
    real rate, period;
    build_workload_dfa();
    load_and_start();
    ready_percent = 100;
    gap_percent = 0;
    taken_cycles.delete();
    for (int packet = 0; packet < packets; packet++) begin
      fill_random(1536);
      for (int index = 0; index < 1536; index++)
        if (send_bytes[index] == sync_byte) send_bytes[index] = sync_byte ^ 8'd1;
      for (int lane = 0; lane * chunk < 1536; lane++) send_bytes[lane * chunk + random_range(12, 15)] = sync_byte;
      send_legal(1536, dfa_states[random_range(0, 4)]);
    end
    drain(20000);
    if (taken_cycles.size() == packets) begin
      period = real'(taken_cycles[packets - 1] - taken_cycles[warm]) / real'(packets - 1 - warm);
      rate = 1536.0 / period;
      $display("workload: %0d packets of 1536 bytes at %0d lanes, rescans meeting the log in segment 3", packets,
               lanes);
      $display("FIGURE cycles_per_packet %0.1f", period);
      $display("FIGURE bytes_per_cycle %0.2f", rate);
      // the goal of 10 bytes per cycle is set for 4 lanes alone
      if (lanes == 4 && rate < 10.0) fail($sformatf("%0.2f bytes per cycle, goal 10", rate));
    end else begin
      fail("workload results missing");
    end
  endtask

  // fills send_bytes for the timing DFA: every chunk ends in to_guess_byte unless told otherwise
  task automatic timing_packet(input int length, input int wrong_boundary, input int sync_at);
    int chunk = chunk_of(length);
    for (int index = 0; index < length; index++) send_bytes[index] = neutral_byte;
    for (int lane = 0; lane * chunk < length; lane++) begin
      send_bytes[lane * chunk + sync_at] = to_guess_byte;
      send_bytes[(lane + 1) * chunk - 1] = to_guess_byte;
    end
    if (wrong_boundary > 0) send_bytes[wrong_boundary * chunk - 1] = to_other_byte;
  endtask

  // lane 0 ends in to_other_byte, lanes 1 to rounds then rescan without meeting their log, and lane rounds + 1
  // starts with to_guess_byte, so its rescan converges in segment 0
  task automatic chain_packet(input int rounds);
    int chunk = chunk_of(16 * total_lanes);
    for (int index = 0; index < 16 * total_lanes; index++) send_bytes[index] = neutral_byte;
    send_bytes[chunk - 1] = to_other_byte;
    if (rounds + 1 < total_lanes) send_bytes[chunk * (rounds + 1)] = to_guess_byte;
  endtask

  task automatic timed_packet(input int length, output int from_descriptor, output int from_beat);
    repeat (30) @(posedge clk);
    send_legal(length, dfa_states[0]);
    drain(5000);
    from_descriptor = int'(last_latency_descriptor);
    from_beat = int'(last_latency_beat);
  endtask

  task automatic test_latency();
    int short_descriptor, short_beat, long_descriptor, long_beat;
    int base_descriptor, base_beat, wrong_descriptor, wrong_beat;
    int chunk, previous, verdict, worst, segment_base;
    int across_clusters = 0;
    int in_cluster = 0;
    int fewest = 1000;
    int boundaries [$];
    real step;
    build_timing_dfa();
    load_and_start();
    ready_percent = 100;
    gap_percent = 0;

    // lane step from two chunk lengths
    timing_packet(16 * total_lanes, 0, 0);
    timed_packet(16 * total_lanes, short_descriptor, short_beat);
    timing_packet(32 * total_lanes, 0, 0);
    timed_packet(32 * total_lanes, long_descriptor, long_beat);
    step = real'(long_beat - short_beat) / 16.0;
    $display("latency: %0d and %0d bytes, %0d and %0d cycles from the descriptor, %0d and %0d from the last beat",
             16 * total_lanes, 32 * total_lanes, short_descriptor, long_descriptor, short_beat, long_beat);
    $display("FIGURE step_cycles %0.2f", step);

    // verdict path from chains of rescans that do not converge, one word a chunk
    // rounds k and k + 1 end alike, and the added round is lane k's rescan of its whole chunk (R + C) followed by
    // its verdict into lane k + 1
    chunk = chunk_of(16 * total_lanes);
    previous = 0;
    for (int rounds = 0; rounds < total_lanes; rounds++) begin
      chain_packet(rounds);
      timed_packet(16 * total_lanes, wrong_descriptor, wrong_beat);
      if (rounds == total_lanes - 1) begin
        $display("latency: chain to the last lane, %0d cycles more than one converging there", wrong_beat - previous);
        if (wrong_beat - previous != chunk - 4)
          fail($sformatf("last lane without convergence ends %0d cycles after one converging in segment 0, not C - 4",
                         wrong_beat - previous));
      end else if (rounds > 0) begin
        verdict = wrong_beat - previous - RESCAN_OVERHEAD - chunk;
        $display("latency: %0d rounds, %0d cycles from the last beat, verdict lane %0d to %0d %0d cycles", rounds,
                 wrong_beat, rounds, rounds + 1, verdict);
        if ((rounds + 1) % lanes == 0) across_clusters = verdict > across_clusters ? verdict : across_clusters;
        else in_cluster = verdict > in_cluster ? verdict : in_cluster;
        fewest = verdict < fewest ? verdict : fewest;
      end
      previous = wrong_beat;
    end
    worst = across_clusters > in_cluster ? across_clusters : in_cluster;
    $display("latency: verdict path %0d cycles across clusters, %0d inside a cluster, %0d at the least",
             across_clusters, in_cluster, fewest);
    $display("FIGURE verdict_cycles %0d", worst);
    if (fewest != worst) fail($sformatf("verdict path differs between boundaries, %0d to %0d cycles", fewest, worst));
    if (worst != 6) fail($sformatf("verdict path takes %0d cycles, not 6", worst));

    // a single rescan against a packet without one, for information only, because work after the last report
    // of the packet without one hides part of the rescan
    timing_packet(16 * total_lanes, 0, 0);
    timed_packet(16 * total_lanes, base_descriptor, base_beat);
    boundaries = '{1, lanes, 2 * lanes, 3 * lanes, total_lanes - 1};
    foreach (boundaries[index]) begin
      timing_packet(16 * total_lanes, boundaries[index], 0);
      timed_packet(16 * total_lanes, wrong_descriptor, wrong_beat);
      $display("latency: one rescan into lane %0d adds %0d cycles to a packet without one (6 + R + 4 = %0d)",
               boundaries[index], wrong_beat - base_beat, 10 + RESCAN_OVERHEAD);
    end

    // a rescan that meets the log in segment k ends 4k cycles later than one that meets it in segment 0
    segment_base = wrong_beat;
    for (int segment = 1; segment < 4; segment++) begin
      timing_packet(16 * total_lanes, total_lanes - 1, 4 * segment);
      timed_packet(16 * total_lanes, wrong_descriptor, wrong_beat);
      if (wrong_beat - segment_base != 4 * segment)
        fail($sformatf("rescan meeting the log in segment %0d ends %0d cycles later, not %0d", segment,
                       wrong_beat - segment_base, 4 * segment));
    end

    // lanes past the end of a short packet add no rounds
    timing_packet(100, 0, 0);
    for (int lane = 1; lane * chunk_of(100) < 100; lane++) send_bytes[lane * chunk_of(100) - 1] = to_other_byte;
    timed_packet(100, wrong_descriptor, wrong_beat);
    $display("latency: 100 bytes with every boundary wrong, %0d cycles from the last beat", wrong_beat);
    if (wrong_beat > base_beat + 6 + RESCAN_OVERHEAD + 4 + 4)
      fail($sformatf("100-byte packet takes %0d cycles, one round allows %0d", wrong_beat,
                     base_beat + 6 + RESCAN_OVERHEAD + 4 + 4));
  endtask

  logic [127:0] directed [0:255];

  task automatic run_directed();
    int position = 0;
    int count = 0;
    logic [63:0] expected_words [$];
    for (int index = 0; index < 256; index++) directed[index] = '0;
    $readmemh("tests/cases/directed.hex", directed);
    build_ab_dfa();
    load_and_start();
    captured.delete();
    capture_on = 1'b1;
    while (directed[position][12:0] != 0) begin
      int length = int'(directed[position][12:0]);
      logic [6:0] start = directed[position + 1][6:0];
      expected_words.push_back(directed[position + 3][63:0]);
      for (int beat = 0; beat < (length + 15) / 16; beat++)
        for (int index = 0; index < 16; index++)
          send_bytes[16 * beat + index] = directed[position + 4 + beat][8 * index +: 8];
      if (directed[position + 2][6:0] != guess_state) fail("directed case with another guess");
      send_legal(length, start);
      position += 4 + (length + 15) / 16;
      count++;
    end
    drain(5000);
    capture_on = 1'b0;
    if (captured.size() != count) fail("directed results missing");
    else
      foreach (captured[index])
        if (captured[index][20:0] !== expected_words[index][20:0])
          fail($sformatf("directed case %0d gives %h, the model %h", index, captured[index][20:0],
                         expected_words[index][20:0]));
    $display("directed: %0d cases from the model", count);
  endtask

  task automatic test_lengths();
    int lengths [$] = '{1, 16, 17, 255, 256, 4096, 2, 3, 4, 5, 15, 31, 33, 100, 257, 1000, 1536, 2047, 4095};
    logic [6:0] random_guess;
    build_random_dfa(5, 6, 4);
    random_guess = guess_state;

    // each lane of each cluster in turn the last taking lane, in chunks of 16 bytes, one packet at a time
    guess_state = dfa_states[0];
    load_and_start();
    ready_percent = 100;
    gap_percent = 0;
    for (int lane = 0; lane < total_lanes; lane++) begin
      int taken = results_taken;
      fill_random(16 * (lane + 1));
      send_legal(16 * (lane + 1), dfa_states[0]);
      drain(2000);
      if (results_taken == taken) begin
        fail($sformatf("no result for %0d bytes, whose last taking lane is lane %0d of cluster %0d", 16 * (lane + 1),
                       lane % lanes, lane / lanes));
        break;
      end
    end

    stop_engine();
    guess_state = random_guess;
    start_engine();
    ready_percent = 70;
    gap_percent = 5;
    foreach (lengths[index]) begin
      fill_random(lengths[index]);
      send_legal(lengths[index], dfa_states[random32() % dfa_states.size()]);
    end
    random_packets(20, 4096);
    drain(50000);

    // guess equal to the start state, short packets with empty lanes, back to back
    stop_engine();
    guess_state = dfa_states[0];
    start_engine();
    gap_percent = 0;
    for (int packet = 0; packet < 30; packet++) begin
      int length = random_range(1, 16 * total_lanes - 1);
      fill_random(length);
      send_legal(length, dfa_states[0]);
    end
    drain(50000);
    run_directed();
    segment_cases();
    stop_engine();
    check_counters();
  endtask

  // Rescans in chunks of 16 bytes that meet the log in the last segment of the packet, of 1 to 4 bytes, behind a
  // first-pass accept in that segment or the one before, then the controls: the rescan's own accept there, a meeting
  // in a middle segment, and a logged accept behind the meeting.
  task automatic segment_cases();
    int stale [$] = '{30, 46, 62, 94, 126, 29, 45, 61, 31, 32, 47, 48};
    int joins [$] = '{29, 45, 61, 93, 125, 30, 31, 32};
    int own [$] = '{30, 46, 29, 32};
    int ahead [$] = '{31, 47, 31, 47, 27, 23, 63, 27, 63};
    int count = 0;
    int errors = error_count;
    stop_engine();
    build_segment_dfa();
    load_rows();
    start_engine();
    ready_percent = 100;
    gap_percent = 0;
    foreach (stale[index]) begin
      for (int position = 0; position < stale[index]; position++) send_bytes[position] = keep_byte;
      send_bytes[stale[index] - 2] = mark_byte;
      send_bytes[stale[index] - 1] = join_byte;
      send_legal(stale[index], SEGMENT_A);
      count++;
    end
    foreach (joins[index]) begin
      for (int position = 0; position < joins[index]; position++) send_bytes[position] = keep_byte;
      send_bytes[joins[index] - 1] = marked_join_byte;
      send_legal(joins[index], SEGMENT_A);
      count++;
    end
    foreach (own[index]) begin
      for (int position = 0; position < own[index]; position++) send_bytes[position] = keep_byte;
      send_bytes[own[index] - 2] = own_byte;
      send_bytes[own[index] - 1] = join_byte;
      send_legal(own[index], SEGMENT_A);
      count++;
    end

    // lane 1 of 48 bytes meets its log in segment 1, then in segment 0 ahead of a logged accept in segment 3
    for (int position = 0; position < 48; position++) send_bytes[position] = keep_byte;
    send_bytes[20] = mark_byte;
    send_bytes[21] = join_byte;
    send_legal(48, SEGMENT_A);
    send_bytes[20] = keep_byte;
    send_bytes[21] = keep_byte;
    send_bytes[17] = join_byte;
    send_bytes[30] = mark_byte;
    send_legal(48, SEGMENT_A);

    // A last lane of 7, 11 or 15 bytes ends its first pass on the third byte of a segment, and its rescan starts
    // with that index still in the step register. It meets its log in segment k and the only accept of the packet
    // is logged in segment k + 1, which the search misses if it starts one entry too high.
    foreach (ahead[index]) begin
      int length = ahead[index];
      int base = 16 * ((length - 1) / 16);
      int meet = index < 2 ? 0 : random_range(0, (length - base) / 4 - 1);
      int mark = base + 4 * (meet + 1) + (index < 2 ? 0 : random_range(0, 3));
      for (int position = 0; position < length; position++) send_bytes[position] = keep_byte;
      send_bytes[base + 4 * meet + (index < 2 ? 0 : random_range(0, 3))] = join_byte;
      send_bytes[mark < length ? mark : length - 1] = mark_byte;
      send_legal(length, SEGMENT_A);
    end
    drain(20000);
    $display("segments: %0d packets whose last lane meets its log a segment ahead of the only accept", ahead.size());
    $display("segments: %0d packets meeting the log in their last segment, 2 in a middle segment, %0d errors", count,
             error_count - errors);
  endtask

  task automatic test_illegal();
    build_random_dfa(4, 4, 5);
    load_and_start();
    ready_percent = 80;
    gap_percent = 10;
    random_packets(3, 300);
    send_packet(0, dfa_states[1], 0);
    random_packets(1, 300);
    send_packet(4097, dfa_states[2], 3);
    send_packet(8191, dfa_states[3], 2);
    random_packets(1, 300);
    fill_random(100);
    send_packet(100, dfa_states[0], 3);
    fill_random(40);
    send_packet(40, dfa_states[1], 3 + 2);
    send_stray_beats(3);
    random_packets(2, 4096);
    fill_random(4096);
    send_packet(4096, dfa_states[2], 255);
    send_packet(0, dfa_states[3], 1);
    random_packets(2, 100);
    drain(30000);
    stop_engine();
    check_counters();
  endtask

  task automatic test_rounds();
    build_permutation_dfa(6, 8);
    load_and_start();
    ready_percent = 90;
    gap_percent = 0;
    random_packets(10, 768);
    drain(100000);

    // every count of taking lanes, with the last lane wrong at its start, in chunks of 16 and 32 bytes
    for (int size = 1; size <= 2; size++)
      for (int taking = 1; taking <= total_lanes; taking++) begin
        int chunk = 16 * size;
        int length = chunk * (taking - 1) + random_range(1, chunk);
        logic [6:0] start = dfa_states[random32() % dfa_states.size()];
        logic [6:0] state;
        int first_accept;
        if (chunk_of(length) != chunk) continue;
        for (int attempt = 0; attempt < 20; attempt++) begin
          fill_random(length);
          send_path(chunk * (taking - 1), start, state, first_accept);
          if (taking == 1 || state != active_guess) break;
        end
        send_legal(length, start);
      end
    drain(100000);

    // mostly merging, with a few non-converging rescans
    stop_engine();
    build_random_dfa(12, 6, 3);
    load_rows();
    start_engine();
    random_packets(12, 1536);
    drain(100000);
    test_long_chunks();
    test_deep();
  endtask

  // About 2% of the bytes swap or merge the states. A third of the chunks have no merge_byte, and another third none
  // in their first 260 bytes, so that at 3 lanes rescans meet the log beyond its 64th entry or not at all. One
  // mark_byte in a random lane past lane 0 shows in the match whether the state there is right.
  task automatic test_long_chunks();
    int lengths [$] = '{3206, 4096, 4096, 3900, 4096, 3500, 4096, 4096};
    int errors = error_count;
    int unsigned begin_cycle;
    stop_engine();
    build_swap_dfa();
    load_rows();
    start_engine();
    ready_percent = 100;
    gap_percent = 0;
    begin_cycle = cycle;
    foreach (lengths[index]) begin
      int length = lengths[index];
      int chunk = chunk_of(length);
      for (int position = 0; position < length; position++) begin
        int draw = int'(random32() % 100);
        send_bytes[position] = draw == 0 ? swap_byte : draw == 1 ? merge_byte : keep_byte;
      end
      for (int lane = 1; lane * chunk < length; lane++) begin
        int clear = chance(50) ? chunk : 260;
        if (chance(67))
          for (int position = lane * chunk; position < lane * chunk + clear && position < length; position++)
            if (send_bytes[position] == merge_byte) send_bytes[position] = keep_byte;
      end
      send_bytes[random_range(chunk, length - 1)] = mark_byte;
      send_legal(length, SWAP_B);
    end
    drain(100000);
    $display("long chunks: %0d packets of up to 4096 bytes in chunks of %0d bytes, in %0d cycles, %0d errors",
             lengths.size(), chunk_of(4096), cycle - begin_cycle, error_count - errors);
  endtask

  localparam int MEET_EARLY = 0;
  localparam int MEET_LATE = 1;
  localparam int MEET_LAST = 2;
  localparam int MEET_NEVER = 3;

  // Every true path enters a chunk in A or B, so every first pass from G is wrong at its start. Lanes below target
  // have no true accept, and target has its first at byte 4 x segment + position of its chunk, behind its merge in
  // segment target_merge. The other lanes merge in segment (packet + 17 x lane) modulo their segment count, or in
  // segment 0 with quick set. Late packets merge from segment 40 on, at the last byte or never, and choose the accept
  // themselves.
  task automatic deep_packet(input int length, input int target, input int segment, input int position, input bit late,
                             input int target_merge = 0, input int packet = 0, input bit quick = 1'b0);
    int chunk = chunk_of(length);
    int taking = (length + chunk - 1) / chunk;
    int never_left = 3;
    int expected = -1;
    int first_accept;
    logic [6:0] start = dfa_states[random_range(2, 3)];
    logic [6:0] final_state;
    for (int lane = 0; lane < taking; lane++) begin
      int base = lane * chunk;
      int size = length - base < chunk ? length - base : chunk;
      int segments = (size + 3) / 4;
      int kind = late ? random_range(MEET_LATE, MEET_NEVER) : MEET_EARLY;
      int merge_at = -1;
      int accept_at = 4 * segment + position;

      // where the rescan meets the log
      if (kind == MEET_NEVER && (never_left == 0 || lane == target)) kind = MEET_LATE;
      if (kind == MEET_LAST && lane == target) kind = MEET_LATE;
      if (kind == MEET_NEVER) never_left--;
      if (kind == MEET_EARLY && lane != target && quick)
        merge_at = random_range(0, 3);
      else if (kind == MEET_EARLY)
        merge_at = 4 * (lane == target ? target_merge : (packet + 17 * lane) % segments) + random_range(0, 3);
      else if (kind == MEET_LATE)
        merge_at = 4 * random_range(segments > 44 ? 40 : segments / 2, segments - 1) + random_range(0, 3);
      if (merge_at > size - 2) merge_at = size - 2;
      if (lane == target && merge_at < 0) target++;
      if (late && lane == target) accept_at = random_range(merge_at + 1, size - 1);

      // false accepts for the first pass before the merge, true ones after it from the target lane on
      for (int index = 0; index < size; index++) begin
        bit merged = merge_at >= 0 && index > merge_at;
        send_bytes[base + index] = chance(12) ? swap_byte : neutral_byte;
        if (chance(6) && (!merged || lane > target || (lane == target && index > accept_at)))
          send_bytes[base + index] = accept_byte;
      end
      if (merge_at >= 0) send_bytes[base + merge_at] = merge_byte;
      if (lane == target) begin
        send_bytes[base + accept_at] = accept_byte;
        expected = base + accept_at;
      end
      if (kind != MEET_NEVER && !(lane == target && accept_at == size - 1)) send_bytes[base + size - 1] = exit_byte;
    end
    send_path(length, start, final_state, first_accept);
    if (first_accept != expected)
      fail($sformatf("deep packet of %0d bytes has its first accept at %0d, not %0d", length, first_accept, expected));
    send_legal(length, start);
  endtask

  task automatic test_deep();
    int unsigned begin_cycle;
    int packets = 0;
    stop_engine();
    build_deep_dfa(0);
    load_rows();
    start_engine();
    ready_percent = 100;
    gap_percent = 0;

    // late, missing and chained merges in chunks of every length above 208 bytes, some packets without an accept
    begin_cycle = cycle;
    for (int packet = 0; packet < 16; packet++)
      deep_packet(packet % 3 == 0 ? 4096 : random_range(3329, 4096), random_range(1, total_lanes), 0, 0, 1'b1);
    drain(100000);
    $display("deep: 16 packets with late merges in %0d cycles", cycle - begin_cycle);

    // Latin square over lanes and log entries, one label set per quarter. Lane j of a cluster takes its k-th turn as
    // target with its first logged accept in entry 1 + (37 k + 11 j) mod 63, 1 to 8 segments behind its merge and
    // mostly 1 or 2, where a wrong bit of the merge index in the search hides the accept. The chunk ends two
    // segments past that entry, which halves the sweep.
    begin_cycle = cycle;
    for (int turn = 0; turn < 63; turn++) begin
      if (turn % 16 == 0 && turn != 0) begin
        drain(100000);
        stop_engine();
        build_deep_dfa(turn / 16);
        load_rows();
        start_engine();
      end
      for (int lane = 0; lane < lanes; lane++) begin
        int cluster = lane == 0 ? 1 + turn % 3 : turn % 4;
        int accept_segment = 1 + (37 * turn + 11 * lane) % 63;
        int distance = (turn + lane) % 2 == 0 ? 1 : (turn + lane) % 4 == 1 ? 2 : 3 + (5 * turn + lane) % 6;
        int merge_segment = accept_segment > distance ? accept_segment - distance : 0;
        int position = (turn + 3 * lane + turn / 16) % 4;
        int chunk = 16 * ((4 * accept_segment + 8 + 15) / 16);
        if (chunk > 256) chunk = 256;
        deep_packet(total_lanes * chunk, lanes * cluster + lane, accept_segment, position, 1'b0, merge_segment, packets);
        packets++;
      end
    end
    drain(100000);
    $display("deep: %0d packets with a logged first accept in %0d cycles", packets, cycle - begin_cycle);
    test_log_sweep();
  endtask

  // Every log entry past the first in every lane that rescans, in all four clusters, holds in turn the first logged
  // accept of its chunk at position 3, so that a lost or inverted bit of the entry shows in the result's offset. Each
  // rescan meets the log in segment 0, which keeps the packets short.
  task automatic test_log_sweep();
    int unsigned begin_cycle;
    int entries = chunk_of(4096) / 4;
    int packets = 0;
    stop_engine();
    build_deep_dfa(1);
    load_rows();
    start_engine();
    ready_percent = 100;
    gap_percent = 0;
    begin_cycle = cycle;
    for (int entry = 1; entry < entries; entry++) begin
      int chunk = 16 * ((4 * entry + 8 + 15) / 16);
      if (chunk > chunk_of(4096)) chunk = chunk_of(4096);
      for (int lane = 1; lane < total_lanes; lane++) begin
        deep_packet(total_lanes * chunk, lane, entry, 3, 1'b0, 0, packets, 1'b1);
        packets++;
      end
    end
    drain(100000);
    $display("log sweep: %0d packets, one for each lane and log entry, in %0d cycles", packets, cycle - begin_cycle);
  endtask

  task automatic test_backpressure();
    int unsigned low_since;
    bit full_seen = 1'b0;
    build_random_dfa(5, 6, 3);
    load_and_start();
    gap_percent = 0;
    ready_percent = 30;
    random_packets(20, 1536);
    drain(100000);

    // long stalls
    fork
      random_packets(12, 2048);
      repeat (3) begin
        ready_percent = 0;
        repeat (random_range(500, 1500)) @(posedge clk);
        ready_percent = 100;
        repeat (random_range(50, 200)) @(posedge clk);
      end
    join
    ready_percent = 100;
    drain(100000);

    // a full buffer of 4 KB packets behind a stalled egress
    ready_percent = 0;
    traffic_on = 1'b1;
    traffic_max_length = 4096;
    fork
      traffic();
    join_none
    low_since = cycle;
    while (!full_seen) begin
      @(posedge clk);
      if (in_ready) low_since = cycle;
      if (cycle - low_since > 600) full_seen = 1'b1;
      if (cycle - low_since > 30000) break;
    end
    traffic_on = 1'b0;
    $display("backpressure: %0d results held with the egress stalled", expected_queue.size());
    if (expected_queue.size() < 2) fail("buffer full with fewer than two packets");
    ready_percent = 100;
    wait (!traffic_running);
    drain(100000);

    // judged packets count in PACKETS while their results wait at egress
    ready_percent = 0;
    random_packets(2, 300);
    stop_engine();
    if (expected_queue.size() != 2) fail("results taken from a stalled egress");
    check_counters();
    ready_percent = 100;
    drain(10000);
  endtask

  task automatic test_ring();
    logic [15:0] value;
    int id, second, row;
    bit held_sent;
    read_id();

    // registers
    reg_read(9'h1ff, value);
    if (value !== 16'h0000) fail($sformatf("unused address reads %h", value));
    reg_write(REG_ID, 16'h1234);
    reg_read(REG_ID, value);
    if (value[15:4] !== 12'hdf1) fail("ID changed by a write");
    reg_write(REG_CTRL, 16'h0002);
    reg_read(REG_CTRL, value);
    if (value !== 16'h0000) fail($sformatf("CTRL reads %h after clear errors", value));

    // frames that arrive with the refused bit set: a read still reads, a write is refused
    reg_read(REG_ID, value, 3'b100);
    if (value[15:4] !== 12'hdf1) fail($sformatf("read that arrived refused returns %h", value));
    expect_status(3'b001, "after a read that arrived refused");
    ring_send(OP_WRITE, REG_GUESS, 64'h55, id, 3'b100);
    ring_wait(id);
    reg_read(REG_GUESS, value);
    if (value !== 16'h0000) fail($sformatf("GUESS reads %h after a write that arrived refused", value));
    expect_status(3'b101, "after a write that arrived refused");
    reg_write(REG_CTRL, 16'h0002);

    // idle cycles inside register frames, and addresses with bit 6 set, which alias no register
    for (int gap = 0; gap < 4; gap++) begin
      logic [6:0] guess_value = 7'(random32() | 1);
      logic [8:0] unmapped = {2'(random32()), 1'b1, 6'(random32())};
      reg_read(REG_ID, value, 3'b000, gap);
      if (value[15:4] !== 12'hdf1) fail($sformatf("ID reads %h with %0d idle cycles before the data word", value, gap));
      reg_write(REG_GUESS, {9'b0, guess_value}, gap);
      reg_read(REG_GUESS, value, 3'b000, 3 - gap);
      if (value !== {9'b0, guess_value})
        fail($sformatf("GUESS reads %h after writing %h with %0d idle cycles", value, guess_value, gap));
      for (int address = 9'h40; address < 9'h46; address++) begin
        reg_read(9'(address), value, 3'b000, gap);
        if (value !== 16'h0000) fail($sformatf("address %h reads %h with %0d idle cycles", address, value, gap));
      end
      reg_read(unmapped, value, 3'b000, gap);
      if (value !== 16'h0000) fail($sformatf("address %h reads %h", unmapped, value));
      reg_write(9'h43, {9'b0, ~guess_value}, gap);
      reg_write(9'h41, 16'h0001, gap);
      reg_write(unmapped, 16'hffff, gap);
      reg_read(REG_GUESS, value, 3'b000, gap);
      if (value !== {9'b0, guess_value}) fail($sformatf("GUESS reads %h after writes to its alias", value));
      reg_read(REG_CTRL, value, 3'b000, gap);
      if (value !== 16'h0000) fail($sformatf("CTRL reads %h after a write to its alias", value));
      expect_status(3'b001, $sformatf("after writes to unmapped addresses with %0d idle cycles", gap));
    end

    // load and traffic
    build_random_dfa(5, 5, 4);
    load_and_start();
    ready_percent = 90;
    gap_percent = 0;
    random_packets(6, 2048);
    drain(30000);

    // GUESS write with traffic in flight
    traffic_on = 1'b1;
    traffic_max_length = 1536;
    fork
      traffic();
    join_none
    repeat (300) @(posedge clk);
    reg_read(REG_PACKETS, value);
    if (value !== 16'h0000) fail("PACKETS readable while running");
    ring_send(OP_WRITE, REG_GUESS, {57'b0, guess_state ^ 7'h55}, id);
    check_refused(id, EXPECT_REFUSE, "GUESS write while running");
    reg_read(REG_GUESS, value);
    if (value[6:0] !== guess_state) fail("GUESS changed by a refused write");
    expect_status(3'b100, "after a refused GUESS write");
    reg_write(REG_CTRL, 16'h0003);
    expect_status(3'b000, "after clear errors while running");

    // stop with packets in flight, then rows at once
    repeat (200) @(posedge clk);
    row = -1;
    for (int index = 0; index < 512 && row < 0; index++) if (need_trans_row[index]) row = index;
    for (int entry = 0; entry < 8; entry++)
      want_trans[32 * (row >> 2) + 8 * (row & 3) + entry][6:0] = dfa_states[random32() % dfa_states.size()];
    want_trans[32 * (row >> 2) + 8 * (row & 3)][7] ^= 1'b1;
    ignore_spacing = 1'b1;
    ring_send(OP_WRITE, REG_CTRL, 64'h0, id);
    write_trans_row(row, EXPECT_REFUSE, id);
    ignore_spacing = 1'b0;
    write_class_row(int'(alphabet[0][7:2]), EXPECT_REFUSE, second);
    check_refused(id, EXPECT_REFUSE, "row right after a stop");
    check_refused(second, EXPECT_REFUSE, "class row right after a stop");
    stop_traffic();
    drain(30000);
    wait_stopped(5000);
    expect_status(3'b101, "stopped after refused rows");

    // rows, then the enable right behind the last one
    reg_write(REG_CTRL, 16'h0002);
    expect_status(3'b001, "after clear errors");
    write_trans_row(row, EXPECT_ACCEPT, id);
    ring_send(OP_WRITE, REG_CTRL, 64'h1, second);
    check_refused(id, EXPECT_ACCEPT, "row before the enable");
    random_packets(8, 1024);
    drain(30000);

    // a row while the engine drains a 4 KB packet, whose data beats are still taken with the enable clear
    fill_random(4096);
    beat_wait_limit = 2000;
    fork
      send_legal(4096, dfa_states[0]);
      begin
        wait (monitor_open);
        reg_write(REG_CTRL, 16'h0000);
        repeat (ENABLE_CLEAR_WAIT + 4) @(posedge ring_clk);
        for (int entry = 0; entry < 8; entry++)
          want_trans[32 * (row >> 2) + 8 * (row & 3) + entry] = 8'(random32()) & 8'h80 | 8'(dfa_states[0]);
        write_trans_row(row, EXPECT_REFUSE, id);
        check_refused(id, EXPECT_REFUSE, "row while draining");
      end
    join
    beat_wait_limit = 0;
    if (!descriptors_barred) fail("4 KB packet ended before the enable was clear in clk");

    // the next descriptor waits until the enable is set again
    fill_random(64);
    held_sent = 1'b0;
    fork
      begin
        send_legal(64, dfa_states[0]);
        held_sent = 1'b1;
      end
    join_none
    drain(30000);
    wait_stopped(5000);
    expect_status(3'b101, "stopped after a row while draining");
    if (held_sent) fail("descriptor taken while stopped");
    reg_write(REG_CTRL, 16'h0003);
    active_guess = guess_state;
    wait (held_sent);
    random_packets(6, 1024);
    drain(30000);

    // a stop followed at once by a row with the engine idle
    ignore_spacing = 1'b1;
    ring_send(OP_WRITE, REG_CTRL, 64'h0, id);
    write_trans_row(row, EXPECT_REFUSE, id);
    ignore_spacing = 1'b0;
    check_refused(id, EXPECT_REFUSE, "row within 16 cycles of a stop");
    wait_stopped(5000);
    reg_write(REG_CTRL, 16'h0002);

    // rows closer than the row spacing
    second = -1;
    for (int index = row + 1; index < 512 && second < 0; index++) if (need_trans_row[index]) second = index;
    write_trans_row(row, EXPECT_ACCEPT, id);
    ignore_spacing = 1'b1;
    write_trans_row(second, EXPECT_ANY, second);
    ignore_spacing = 1'b0;
    ring_wait(second);
    if (!frame_header_out[second][10]) fail("row sent without spacing not marked dropped");
    known_trans_row[int'(frame_header_out[second][8:0])] = 1'b0;
    check_refused(id, EXPECT_ACCEPT, "row before a dropped row");
    reg_write(REG_CTRL, 16'h0001);
    reg_read(REG_CTRL, value);
    if (value[0] !== 1'b0) fail("enable set while STATUS.overrun");
    expect_status(3'b011, "after a dropped row");
    reg_write(REG_CTRL, 16'h0002);
    expect_status(3'b001, "after clearing the overrun");
    load_rows();

    // ring reset inside a row frame; its tail after the reset is ignored
    for (int entry = 0; entry < 8; entry++)
      want_trans[32 * (row >> 2) + 8 * (row & 3) + entry] = 8'(dfa_states[random32() % dfa_states.size()]);
    @(negedge ring_clk);
    id = register_frame({OP_TRANS, 3'b000, 9'(row)}, trans_row_value(row));
    ring_in_valid = 1'b1;
    ring_in_start = 1'b1;
    ring_in_data = {OP_TRANS, 3'b000, 9'(row)};
    @(negedge ring_clk);
    ring_in_start = 1'b0;
    ring_in_data = trans_row_value(row) >> 0;
    @(negedge ring_clk);
    ring_in_data = trans_row_value(row) >> 16;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    last_ctrl_write = ring_cycle;
    ring_in_valid = 1'b1;
    ring_in_data = trans_row_value(row) >> 32;
    @(negedge ring_clk);
    ring_in_data = trans_row_value(row) >> 48;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (4) @(negedge ring_clk);
    wait_stopped(5000);
    expect_status(3'b001, "after a ring reset inside a frame");
    reg_read(REG_GUESS, value);
    if (value !== 16'h0000) fail("GUESS not cleared by the ring reset");
    start_engine();
    random_packets(10, 2048);
    drain(30000);
    stop_engine();
    check_counters();
    test_row_effects();
  endtask

  // neutral bytes from the home state, in packets whose last taking lane is lane 0 of each cluster
  task automatic neutral_packets(input logic [6:0] home);
    for (int cluster = 0; cluster < 4; cluster++) begin
      int length = 16 * (lanes * cluster + 1);
      for (int index = 0; index < length; index++) send_bytes[index] = neutral_byte;
      send_legal(length, home);
    end
    for (int index = 0; index < 16 * total_lanes; index++) send_bytes[index] = neutral_byte;
    send_legal(16 * total_lanes, home);
    drain(20000);
  endtask

  // A class row changes the class map alone, and a row frame that a header cuts short changes nothing. Neutral bytes
  // keep the home state, and each row under test would take it to the other state, where every byte stays. A wrong
  // row in any lane thus moves the final state of a packet of neutral bytes.
  task automatic test_row_effects();
    logic [6:0] home, other;
    logic [63:0] value;
    logic [27:0] classes;
    logic [15:0] read_value;
    int home_row, neutral_row, neutral_entry, id;
    clear_wanted();
    home = 7'(random_range(0, 15));
    other = 7'(home + 7'(random_range(1, 127)));
    dfa_states.push_back(home);
    dfa_states.push_back(other);
    for (int klass = 0; klass < 32; klass++) begin
      set_trans(home, klass, home, 1'b0);
      set_trans(other, klass, other, 1'b0);
    end
    set_trans(home, 6, other, 1'b0);

    // the class row numbered like the transition row {home, group 0} reads there as a step to the other state
    home_row = 4 * int'(home);
    neutral_row = (home_row + random_range(1, 63)) % 64;
    neutral_entry = random_range(0, 1);
    neutral_byte = 8'(4 * neutral_row + neutral_entry);
    for (int entry = 0; entry < 4; entry++) set_class(8'(4 * neutral_row + entry), 0);
    for (int entry = 0; entry < 4; entry++) set_class(8'(4 * home_row + entry), random_range(0, 31));
    want_class[4 * home_row] = other;
    guess_state = home;
    load_rows();

    // a class row written after the transition rows
    write_class_row(home_row, EXPECT_ACCEPT, id);
    check_refused(id, EXPECT_ACCEPT, "class row after the transition rows");
    start_engine();
    neutral_packets(home);

    // a transition row cut short after three of its four data words by a read header
    stop_engine();
    value = trans_row_value(home_row);
    value[7:0] = {1'b0, other};
    ring_send(OP_TRANS, 9'(home_row), value, id, 3'b000, 0, 3);
    reg_read(REG_ID, read_value);
    check_refused(id, EXPECT_ACCEPT, "transition row cut short");
    if (read_value[15:4] !== 12'hdf1) fail($sformatf("read behind a short row reads ID %h", read_value));
    start_engine();
    neutral_packets(home);

    // a class row cut short after its first data word, which gives the neutral byte class 6
    stop_engine();
    value = class_row_value(neutral_row);
    classes = {value[27:16], value[15:0]};
    classes[7 * neutral_entry +: 7] = 7'd6;
    value = {36'b0, classes[27:16], classes[15:0]};
    ring_send(OP_CLASS, 9'(neutral_row), value, id, 3'b000, 0, 1);
    reg_read(REG_ID, read_value);
    check_refused(id, EXPECT_ACCEPT, "class row cut short");
    start_engine();
    neutral_packets(home);
    stop_engine();
    check_counters();
    $display("row effects: neutral packets after a class row, a short transition row and a short class row");
  endtask

  task automatic test_core_reset();
    int first_cycle_descriptors = 0;
    int latest_rise = 0;
    build_random_dfa(6, 6, 3);
    load_and_start();
    gap_percent = 3;
    for (int round = 0; round < 6; round++) begin
      ready_percent = random_range(40, 100);
      traffic_max_length = round % 2 ? 4096 : 600;
      traffic_on = 1'b1;
      fork
        traffic();
      join_none
      if (round % 3 == 1) begin
        repeat (random_range(50, 400)) @(posedge clk);
        wait (packet_in_progress && data_beats_sent >= 3);
      end else begin
        repeat (random_range(20, 2500)) @(posedge clk);
      end
      // even rounds drop the beat in flight and hold the next descriptor through the reset
      abandon_request = round % 2 == 0;
      abandoned_on_reset = 1'b0;
      core_reset(round == 5 ? CORE_RESET_CYCLES + random_range(0, 5) : CORE_RESET_CYCLES);
      abandon_request = 1'b0;
      repeat (40) @(posedge clk);
      if (watch_ready_rise)
        fail("in_ready still low 40 cycles after the core reset release");
      else if (ready_rise_edge - 1 > READY_AFTER_RESET)
        fail($sformatf("in_ready rose %0d cycles after the core reset release, limit %0d", ready_rise_edge - 1,
                       READY_AFTER_RESET));
      // the monitor sees in_ready one edge after it rose
      else if (ready_rise_edge - 2 != READY_RELEASE_EDGE)
        fail($sformatf("in_ready rose at edge %0d after the first edge that sampled rst_n high, not %0d",
                       ready_rise_edge - 2, READY_RELEASE_EDGE));
      if (!watch_ready_rise && int'(ready_rise_edge) - 1 > latest_rise) latest_rise = int'(ready_rise_edge) - 1;
      if (abandoned_on_reset) begin
        if (watch_first_beat || first_beat_cycle != ready_rise_cycle || !first_beat_descriptor)
          fail("descriptor held through the core reset was not the beat taken as in_ready rose");
        first_cycle_descriptors++;
      end
      abandoned_on_reset = 1'b0;
      repeat (random_range(100, 2000)) @(posedge clk);
      stop_traffic();
      drain(50000);
    end
    $display("core_reset: in_ready rose at most %0d cycles after the release, %0d descriptors taken in that cycle",
             latest_rise, first_cycle_descriptors);
    if (first_cycle_descriptors == 0) fail("no descriptor met the first cycle after a core reset");
    reset_behind_beats();
    stop_engine();
    check_counters();
    start_engine();
    random_packets(5, 1024);
    drain(30000);
  endtask

  // rst_n falls 300 ps after an edge behind which a beat waits with in_ready high, in traffic at full rate. The
  // first edge of the reset must not take that beat, and the source offers it again until in_ready rises.
  task automatic reset_behind_beats();
    int held_descriptors = 0;
    int takes_before = first_edge_takes;
    ready_percent = 100;
    gap_percent = 0;
    traffic_max_length = 64;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    for (int round = 0; round < 12; round++) begin
      logic [127:0] held_data;
      bit held_first;
      int unsigned waited = 0;
      repeat (random_range(20, 200)) @(posedge clk);
      forever begin
        @(posedge clk);
        #(0.3 * clk_period);
        waited++;
        if ((in_valid && in_ready) || waited > 2000) break;
      end
      if (waited > 2000) begin
        fail("no beat offered at full rate");
        break;
      end
      rst_n = 1'b0;

      // the driver puts the next beat on at the falling edge, so the beat held is the one seen at the next edge
      @(posedge clk);
      held_data = in_data;
      held_first = in_first;
      #(clk_period * real'(CORE_RESET_CYCLES - 1) + 0.3 * clk_period);
      rst_n = 1'b1;
      wait (!watch_ready_rise);
      repeat (2) @(posedge clk);
      if (watch_first_beat || first_beat_cycle != ready_rise_cycle || first_beat_descriptor != held_first
          || first_beat_data !== held_data)
        fail($sformatf("beat held through the core reset (%s) was not the first beat taken after it",
                       held_first ? "descriptor" : "data"));
      if (held_first) held_descriptors++;
    end
    stop_traffic();
    drain(50000);
    $display("core_reset: 12 resets 300 ps behind an edge with a beat waiting, %0d of them a descriptor",
             held_descriptors);
    $display("core_reset: %0d beats taken at the first edge of those resets", first_edge_takes - takes_before);
  endtask

  // a read whose header is sampled by the first edge from which every node takes words
  task automatic ring_reset_and_read();
    int id;
    ring_reset(RING_RESET_CYCLES);
    repeat (RING_FIRST_EDGE - 1) @(posedge ring_clk);
    @(negedge ring_clk);
    id = register_frame({OP_READ, 3'b000, REG_ID}, 64'h0);
    ring_in_valid = 1'b1;
    ring_in_start = 1'b1;
    ring_in_data = {OP_READ, 3'b000, REG_ID};
    @(negedge ring_clk);
    ring_in_start = 1'b0;
    ring_in_data = 16'(random32());
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_wait(id);
    if (frame_lost[id] || frame_data_out[id][15:4] !== 12'hdf1)
      fail("read sampled at the fourth ring_clk edge after the ring reset was lost or misread");
  endtask

  task automatic test_ring_reset();
    logic [15:0] value;
    build_random_dfa(6, 6, 3);
    load_and_start();
    gap_percent = 0;
    for (int round = 0; round < 4; round++) begin
      ready_percent = random_range(50, 100);
      traffic_max_length = 3000;
      traffic_on = 1'b1;
      fork
        traffic();
      join_none
      repeat (random_range(100, 3000)) @(posedge clk);
      if (round == 3) begin
        fork
          core_reset(CORE_RESET_CYCLES);
          begin
            #(clk_period * real'(random_range(0, 12)));
            ring_reset_and_read();
          end
        join
      end else begin
        ring_reset_and_read();
      end
      reg_read(REG_CTRL, value);
      if (value !== 16'h0000) fail("CTRL not cleared by the ring reset");
      wait_stopped(20000);
      start_engine();
      stop_traffic();
      drain(50000);
    end
    reset_behind_words();
    wait_stopped(20000);
    start_engine();
    random_packets(6, 2048);
    drain(30000);
    stop_engine();
    check_counters();
  endtask

  // ring_rst_n falls 5% to 45% of a ring_clk period after an edge behind which a word of back-to-back read frames
  // leaves, so the first edge of the reset finds that word still in the output register.
  task automatic reset_behind_words();
    int rounds = 8;
    for (int round = 0; round < rounds; round++) begin
      int words = random_range(7, 24);
      for (int word = 0; word < words; word++) begin
        @(negedge ring_clk);
        if (word % 2 == 0) void'(register_frame({OP_READ, 3'b000, REG_ID}, 64'h0));
        ring_in_valid = 1'b1;
        ring_in_start = word % 2 == 0;
        ring_in_data = word % 2 == 0 ? {OP_READ, 3'b000, REG_ID} : 16'(random32());
      end
      @(posedge ring_clk);
      #(ring_period * (0.05 + 0.4 * real'(random32() % 100) / 100.0));
      if (!ring_out_valid) fail("no word leaving on ring_out ahead of the ring reset");
      ring_rst_n = 1'b0;
      ring_in_valid = 1'b0;
      #(ring_period * real'(RING_RESET_CYCLES));
      ring_rst_n = 1'b1;
      last_ctrl_write = ring_cycle;
      last_row_end = 0;
      repeat (RING_FIRST_EDGE) @(posedge ring_clk);
    end
    $display("ring_reset: %0d resets a fraction of a period behind an edge with a word leaving", rounds);
  endtask

  // probes every lane for the row {state 0, group 0}; returns the lanes that hold the new row
  task automatic probe_lanes(output bit holds_new [$], output bit mixed);
    mixed = 1'b0;
    holds_new.delete();
    captured.delete();
    capture_on = 1'b1;
    relaxed_compare = 1'b1;
    for (int lane = 0; lane < total_lanes; lane++) begin
      int length = 16 * (lane + 1);
      for (int index = 0; index < length; index++) send_bytes[index] = neutral_byte;
      send_bytes[16 * lane + 1] = probe_accept_byte;
      send_bytes[16 * lane + 9] = probe_state_byte;
      send_legal(length, dfa_states[0]);
    end
    drain(20000);
    capture_on = 1'b0;
    relaxed_compare = 1'b0;
    foreach (captured[lane]) begin
      bit accept_new = captured[lane][7] && captured[lane][20:8] == 13'(16 * lane + 1);
      bit state_new = captured[lane][6:0] == dfa_states[1];
      if (captured[lane][6:0] != dfa_states[0] && !state_new) mixed = 1'b1;
      if (captured[lane][7] && !accept_new) mixed = 1'b1;
      if (accept_new != state_new) mixed = 1'b1;
      holds_new.push_back(accept_new);
    end
    if (captured.size() != total_lanes) mixed = 1'b1;
  endtask

  task automatic test_sweep(input bit ring_side);
    int id, points, prefix;
    int row;
    bit holds_new [$];
    bit mixed;
    build_probe_dfa(1'b0);
    load_and_start();
    ready_percent = 100;
    gap_percent = 0;
    row = {dfa_states[0], 2'b00};
    points = ring_side ? 18 : 70;
    for (int point = 0; point < points; point++) begin
      stop_engine();
      set_probe_row(1'b1);
      while (ring_cycle - last_row_end < ROW_SPACING + 2 || ring_cycle - last_ctrl_write < ENABLE_CLEAR_WAIT + 2)
        @(negedge ring_clk);
      fork
        write_trans_row(row, EXPECT_ANY, id);
        begin
          @(negedge ring_clk);
          if (ring_side) begin
            repeat (point) @(negedge ring_clk);
            ring_reset(RING_RESET_CYCLES);
          end else begin
            repeat (point) @(posedge clk);
            core_reset(CORE_RESET_CYCLES);
          end
        end
      join
      repeat (4) @(negedge ring_clk);
      if (!ring_side) check_refused(id, EXPECT_ACCEPT, "row in the core reset sweep");
      wait_stopped(5000);
      start_engine();
      probe_lanes(holds_new, mixed);
      if (mixed) fail($sformatf("reset %0d cycles into a row transfer leaves a half-written row", point));
      prefix = 0;
      while (prefix < holds_new.size() && holds_new[prefix]) prefix++;
      for (int lane = prefix; lane < holds_new.size(); lane++)
        if (holds_new[lane]) fail($sformatf("reset %0d cycles into a row transfer: lane %0d new, lane %0d old",
                                            point, lane, prefix));
      if (!ring_side && prefix != total_lanes)
        fail($sformatf("core reset %0d cycles into a row transfer lost the row in lane %0d", point, prefix));
      if (prefix % lanes != 0)
        fail($sformatf("reset %0d cycles into a row transfer splits cluster %0d", point, prefix / lanes));

      // back to the old row, written cleanly
      stop_engine();
      set_probe_row(1'b0);
      known_trans_row[row] = 1'b0;
      load_rows();
      start_engine();
      if (point % 7 == 0) begin
        probe_lanes(holds_new, mixed);
        foreach (holds_new[lane]) if (holds_new[lane] || mixed) fail("old row not restored");
      end
    end
    $display("sweep: %0d reset points across a row transfer", points);
  endtask

  // watchdog

  int limit_us = 400;

  initial begin
    #1;
    case (test_name)
      "sweep_core": limit_us = 1500;
      "sweep_ring", "core_reset", "ring_reset", "ring", "rounds": limit_us = 800;
      default: limit_us = 400;
    endcase
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog after %0d us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  // main

  // both resets fall just after time 0, so that the synchronizers' asynchronous reset sees an edge, as the
  // level does from power-up in silicon; outputs are then judged from the first clock edge of the reset
  initial begin
    #0.001;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(clk_period * real'(random_range(20, 30)) + 0.13);
    ring_rst_n = 1'b1;
    #(clk_period * real'(random_range(0, 9)) + 0.21);
    rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    for (int row = 0; row < 512; row++) known_trans_row[row] = 1'b0;
    for (int row = 0; row < 64; row++) known_class_row[row] = 1'b0;
    read_id();
    $display("test %s seed %0d: %0d lanes, clk %0.3f ns, ring_clk %0.3f ns from %0.3f ns", test_name, seed,
             lanes, clk_period, ring_period, ring_phase);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "lengths": test_lengths();
      "illegal": test_illegal();
      "rounds": test_rounds();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "sweep_ring": test_sweep(1'b1);
      "sweep_core": test_sweep(1'b0);
      default: fail({"unknown test ", test_name});
    endcase

    drain(20000);
    if (table_misses != 0) fail($sformatf("%0d reference steps read a row never written", table_misses));
    if (stray_words != 0) $display("ring: %0d stray words left the engine", stray_words);
    if (ready_drops != 0) $display("ingress: in_ready low in %0d cycles inside packets", ready_drops);
    $display("%0d cycles, %0d results", cycle, results_taken);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
