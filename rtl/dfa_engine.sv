module dfa_engine
  import dfa_pkg::*;
#(
  parameter int LANES = CLUSTER_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,

  input  logic         ring_in_valid,
  input  logic         ring_in_start,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_start,
  output logic [15:0]  ring_out_data,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [79:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam int TOTAL = CLUSTERS * LANES;

  // resets
  logic core_rst_n;
  logic ring_sync_rst_n;
  logic cluster_rst_n;
  logic cluster_ring_rst_n;

  dfa_reset_sync u_core_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  dfa_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .arst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    cluster_rst_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    cluster_ring_rst_n <= ring_sync_rst_n;
  end

  // core control
  logic       enable;
  logic [6:0] guess;
  logic       core_stopped;
  logic [15:0] packets;
  logic [15:0] errors;
  logic [3:0] cluster_busy;
  logic       ring_enable;
  logic [6:0] ring_guess;
  logic       ring_stopped;
  logic       engine_idle;
  logic       judged;
  logic       judged_error;
  logic       discard;

  dfa_core_control u_core_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_enable(ring_enable),
    .ring_guess(ring_guess),
    .cluster_busy(cluster_busy),
    .engine_idle(engine_idle),
    .judged(judged),
    .judged_error(judged_error),
    .discard(discard),
    .enable(enable),
    .guess(guess),
    .stopped(core_stopped),
    .packets(packets),
    .errors(errors)
  );

  // ingress
  logic         beat_valid;
  logic         beat_first;
  logic         beat_abort;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         beat_pop;
  logic         ingress_idle;

  dfa_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(enable),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_first(in_first),
    .in_data(in_data),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_abort(beat_abort),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .beat_pop(beat_pop),
    .discard(discard),
    .idle(ingress_idle)
  );

  // packet writer
  logic         release_valid;
  logic [6:0]   release_size;
  logic         context_free;
  logic         alloc_valid;
  logic [1:0]   alloc_status;
  logic [31:0]  alloc_tag;
  logic [6:0]   alloc_start;
  logic [4:0]   alloc_chunk_words;
  logic [7:0]   alloc_base;
  logic [6:0]   alloc_size;
  logic         finish_valid;
  logic [1:0]   finish_status;
  logic [4:0]   finish_lanes;
  logic [8:0]   finish_last_length;
  logic [3:0]   write_request;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic [3:0]   write_grant;
  logic         writer_idle;

  dfa_packet_writer #(
    .LANES(LANES)
  ) u_packet_writer (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_abort(beat_abort),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .beat_pop(beat_pop),
    .release_valid(release_valid),
    .release_size(release_size),
    .context_free(context_free),
    .alloc_valid(alloc_valid),
    .alloc_status(alloc_status),
    .alloc_tag(alloc_tag),
    .alloc_start(alloc_start),
    .alloc_chunk_words(alloc_chunk_words),
    .alloc_base(alloc_base),
    .alloc_size(alloc_size),
    .finish_valid(finish_valid),
    .finish_status(finish_status),
    .finish_lanes(finish_lanes),
    .finish_last_length(finish_last_length),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_grant(write_grant),
    .idle(writer_idle)
  );

  // packet banks and their readers
  logic [8*LANES-1:0] lane_base;
  logic               feed_req_valid [4];
  logic [2:0]         feed_req_lane [4];
  logic [4:0]         feed_req_word [4];
  logic               feed_valid [4];
  logic [2:0]         feed_lane [4];
  logic [127:0]       feed_data [4];
  logic [3:0]         reader_idle;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_bank
    logic         bank_enable;
    logic         bank_write;
    logic [7:0]   bank_address;
    logic [127:0] bank_read_data;

    dfa_bank_reader #(
      .LANES(LANES)
    ) u_reader (
      .clk(clk),
      .rst_n(core_rst_n),
      .feed_req_valid(feed_req_valid[c]),
      .feed_req_lane(feed_req_lane[c]),
      .feed_req_word(feed_req_word[c]),
      .feed_valid(feed_valid[c]),
      .feed_lane(feed_lane[c]),
      .feed_data(feed_data[c]),
      .lane_base(lane_base),
      .write_request(write_request[c]),
      .write_address(write_address),
      .write_grant(write_grant[c]),
      .bank_enable(bank_enable),
      .bank_write(bank_write),
      .bank_address(bank_address),
      .bank_read_data(bank_read_data),
      .idle(reader_idle[c])
    );

    dfa_packet_bank u_bank (
      .clk(clk),
      .enable(bank_enable),
      .write(bank_write),
      .address(bank_address),
      .write_data(write_data),
      .read_data(bank_read_data)
    );
  end

  // sequencer
  logic [TOTAL-1:0]   order_valid;
  logic               order_rescan;
  logic [7*TOTAL-1:0] order_state;
  logic [9*TOTAL-1:0] order_length;
  logic [TOTAL-1:0]   report_valid;
  logic [2*TOTAL-1:0] report_kind;
  logic [7*TOTAL-1:0] report_state;
  logic [TOTAL-1:0]   report_match;
  logic [9*TOTAL-1:0] report_offset;
  logic               record_write;
  logic [5:0]         record_address;
  logic [1:0]         record_halves;
  logic [63:0]        record_data;
  logic               result_pending;
  logic [1:0]         result_slot;
  logic [1:0]         result_status;
  logic [31:0]        result_tag;
  logic [6:0]         result_start;
  logic [4:0]         result_chunk_words;
  logic [4:0]         result_lanes;
  logic [6:0]         result_size;
  logic               result_retire;
  logic               sequencer_busy;

  dfa_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .guess(guess),
    .context_free(context_free),
    .alloc_valid(alloc_valid),
    .alloc_status(alloc_status),
    .alloc_tag(alloc_tag),
    .alloc_start(alloc_start),
    .alloc_chunk_words(alloc_chunk_words),
    .alloc_base(alloc_base),
    .alloc_size(alloc_size),
    .finish_valid(finish_valid),
    .finish_status(finish_status),
    .finish_lanes(finish_lanes),
    .finish_last_length(finish_last_length),
    .lane_base(lane_base),
    .readers_idle(&reader_idle),
    .order_valid(order_valid),
    .order_rescan(order_rescan),
    .order_state(order_state),
    .order_length(order_length),
    .report_valid(report_valid),
    .report_kind(report_kind),
    .report_state(report_state),
    .report_match(report_match),
    .report_offset(report_offset),
    .record_write(record_write),
    .record_address(record_address),
    .record_halves(record_halves),
    .record_data(record_data),
    .result_pending(result_pending),
    .result_slot(result_slot),
    .result_status(result_status),
    .result_tag(result_tag),
    .result_start(result_start),
    .result_chunk_words(result_chunk_words),
    .result_lanes(result_lanes),
    .result_size(result_size),
    .result_retire(result_retire),
    .judged(judged),
    .judged_error(judged_error),
    .busy(sequencer_busy)
  );

  assign engine_idle = ingress_idle && writer_idle && !sequencer_busy;

  // boundary records and results
  logic        record_read;
  logic [5:0]  record_read_address;
  logic [63:0] record_read_data;
  logic        push_valid;
  logic [63:0] push_data;
  logic [6:0]  push_size;
  logic        push_room;

  dfa_record_mem u_records (
    .clk(clk),
    .write_enable(record_write),
    .write_address(record_address),
    .write_halves(record_halves),
    .write_data(record_data),
    .read_enable(record_read),
    .read_address(record_read_address),
    .read_data(record_read_data)
  );

  dfa_result u_result (
    .clk(clk),
    .rst_n(core_rst_n),
    .result_pending(result_pending),
    .result_slot(result_slot),
    .result_status(result_status),
    .result_tag(result_tag),
    .result_start(result_start),
    .result_chunk_words(result_chunk_words),
    .result_lanes(result_lanes),
    .result_size(result_size),
    .result_retire(result_retire),
    .read_enable(record_read),
    .read_address(record_read_address),
    .read_data(record_read_data),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_size(push_size),
    .push_room(push_room)
  );

  dfa_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_size(push_size),
    .push_room(push_room),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .release_valid(release_valid),
    .release_size(release_size)
  );

  // control ring
  logic        entry_valid;
  logic        entry_start;
  logic [15:0] entry_data;
  logic        ring0_valid;
  logic        ring0_start;
  logic [15:0] ring0_data;
  logic        ring1_valid;
  logic        ring1_start;
  logic [15:0] ring1_data;
  logic        ring2_valid;
  logic        ring2_start;
  logic [15:0] ring2_data;
  logic        ring3_valid;
  logic        ring3_start;
  logic [15:0] ring3_data;

  dfa_ring_entry u_ring_entry (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .stopped(ring_stopped),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .word_valid(entry_valid),
    .word_start(entry_start),
    .word_data(entry_data)
  );

  dfa_ring_regs #(
    .LANES(LANES)
  ) u_ring_regs (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .word_valid(ring3_valid),
    .word_start(ring3_start),
    .word_data(ring3_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .core_stopped(core_stopped),
    .core_packets(packets),
    .core_errors(errors),
    .enable(ring_enable),
    .guess(ring_guess),
    .stopped(ring_stopped)
  );

  // clusters
  dfa_cluster u_cluster0 (
    .clk(clk),
    .rst_n(cluster_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(cluster_ring_rst_n),
    .feed_req_valid(feed_req_valid[0]),
    .feed_req_lane(feed_req_lane[0]),
    .feed_req_word(feed_req_word[0]),
    .feed_valid(feed_valid[0]),
    .feed_lane(feed_lane[0]),
    .feed_data(feed_data[0]),
    .order_valid(order_valid[LANES*0 +: LANES]),
    .order_rescan({LANES{order_rescan}}),
    .order_state(order_state[7*LANES*0 +: 7*LANES]),
    .order_length(order_length[9*LANES*0 +: 9*LANES]),
    .report_valid(report_valid[LANES*0 +: LANES]),
    .report_kind(report_kind[2*LANES*0 +: 2*LANES]),
    .report_state(report_state[7*LANES*0 +: 7*LANES]),
    .report_match(report_match[LANES*0 +: LANES]),
    .report_offset(report_offset[9*LANES*0 +: 9*LANES]),
    .report_busy(cluster_busy[0]),
    .ring_in_valid(entry_valid),
    .ring_in_start(entry_start),
    .ring_in_data(entry_data),
    .ring_out_valid(ring0_valid),
    .ring_out_start(ring0_start),
    .ring_out_data(ring0_data),
    .scan_in(scan_in[16*0+16 +: 16]),
    .scan_out(scan_out[16*0+16 +: 16]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  dfa_cluster u_cluster1 (
    .clk(clk),
    .rst_n(cluster_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(cluster_ring_rst_n),
    .feed_req_valid(feed_req_valid[1]),
    .feed_req_lane(feed_req_lane[1]),
    .feed_req_word(feed_req_word[1]),
    .feed_valid(feed_valid[1]),
    .feed_lane(feed_lane[1]),
    .feed_data(feed_data[1]),
    .order_valid(order_valid[LANES*1 +: LANES]),
    .order_rescan({LANES{order_rescan}}),
    .order_state(order_state[7*LANES*1 +: 7*LANES]),
    .order_length(order_length[9*LANES*1 +: 9*LANES]),
    .report_valid(report_valid[LANES*1 +: LANES]),
    .report_kind(report_kind[2*LANES*1 +: 2*LANES]),
    .report_state(report_state[7*LANES*1 +: 7*LANES]),
    .report_match(report_match[LANES*1 +: LANES]),
    .report_offset(report_offset[9*LANES*1 +: 9*LANES]),
    .report_busy(cluster_busy[1]),
    .ring_in_valid(ring0_valid),
    .ring_in_start(ring0_start),
    .ring_in_data(ring0_data),
    .ring_out_valid(ring1_valid),
    .ring_out_start(ring1_start),
    .ring_out_data(ring1_data),
    .scan_in(scan_in[16*1+16 +: 16]),
    .scan_out(scan_out[16*1+16 +: 16]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  dfa_cluster u_cluster2 (
    .clk(clk),
    .rst_n(cluster_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(cluster_ring_rst_n),
    .feed_req_valid(feed_req_valid[2]),
    .feed_req_lane(feed_req_lane[2]),
    .feed_req_word(feed_req_word[2]),
    .feed_valid(feed_valid[2]),
    .feed_lane(feed_lane[2]),
    .feed_data(feed_data[2]),
    .order_valid(order_valid[LANES*2 +: LANES]),
    .order_rescan({LANES{order_rescan}}),
    .order_state(order_state[7*LANES*2 +: 7*LANES]),
    .order_length(order_length[9*LANES*2 +: 9*LANES]),
    .report_valid(report_valid[LANES*2 +: LANES]),
    .report_kind(report_kind[2*LANES*2 +: 2*LANES]),
    .report_state(report_state[7*LANES*2 +: 7*LANES]),
    .report_match(report_match[LANES*2 +: LANES]),
    .report_offset(report_offset[9*LANES*2 +: 9*LANES]),
    .report_busy(cluster_busy[2]),
    .ring_in_valid(ring1_valid),
    .ring_in_start(ring1_start),
    .ring_in_data(ring1_data),
    .ring_out_valid(ring2_valid),
    .ring_out_start(ring2_start),
    .ring_out_data(ring2_data),
    .scan_in(scan_in[16*2+16 +: 16]),
    .scan_out(scan_out[16*2+16 +: 16]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  dfa_cluster u_cluster3 (
    .clk(clk),
    .rst_n(cluster_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(cluster_ring_rst_n),
    .feed_req_valid(feed_req_valid[3]),
    .feed_req_lane(feed_req_lane[3]),
    .feed_req_word(feed_req_word[3]),
    .feed_valid(feed_valid[3]),
    .feed_lane(feed_lane[3]),
    .feed_data(feed_data[3]),
    .order_valid(order_valid[LANES*3 +: LANES]),
    .order_rescan({LANES{order_rescan}}),
    .order_state(order_state[7*LANES*3 +: 7*LANES]),
    .order_length(order_length[9*LANES*3 +: 9*LANES]),
    .report_valid(report_valid[LANES*3 +: LANES]),
    .report_kind(report_kind[2*LANES*3 +: 2*LANES]),
    .report_state(report_state[7*LANES*3 +: 7*LANES]),
    .report_match(report_match[LANES*3 +: LANES]),
    .report_offset(report_offset[9*LANES*3 +: 9*LANES]),
    .report_busy(cluster_busy[3]),
    .ring_in_valid(ring2_valid),
    .ring_in_start(ring2_start),
    .ring_in_data(ring2_data),
    .ring_out_valid(ring3_valid),
    .ring_out_start(ring3_start),
    .ring_out_data(ring3_data),
    .scan_in(scan_in[16*3+16 +: 16]),
    .scan_out(scan_out[16*3+16 +: 16]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[15:0] = 16'd0;

endmodule
