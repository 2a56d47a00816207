module dfa_lane
  import dfa_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic order_valid,
  input  logic order_rescan,
  input  logic [STATE_W-1:0] order_state,
  input  logic [LENGTH_W-1:0] order_length,

  output logic report_valid,
  output logic [1:0] report_kind,
  output logic [STATE_W-1:0] report_state,
  output logic report_match,
  output logic [LENGTH_W-1:0] report_offset,

  output logic request_valid,
  output logic [WORD_W-1:0] request_word,
  input  logic request_grant,
  input  logic word_valid,
  input  logic [127:0] word_data,

  input  logic trans_write,
  input  logic class_write,
  input  logic [8:0] write_row,
  input  logic [63:0] write_data
);

  localparam int CHUNK_MAX = 16 * ((MAX_PACKET_BYTES + 64 * LANES - 1) / (64 * LANES));
  localparam int LOG_DEPTH = CHUNK_MAX / 4;
  localparam int SEGMENT_W = $clog2(LOG_DEPTH);

  logic step_clk;
  logic active_q;
  logic rescan_q;
  logic [STATE_W-1:0] start_state_q;
  logic finish;
  // verilator lint_off UNUSEDSIGNAL
  logic [LENGTH_W-1:0] last_byte;
  logic [6:0] class_map_chosen;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0][6:0] class_map_entries;
  logic [27:0] class_map_read;

  logic [7:0] byte_data;
  logic byte_valid;
  logic byte_first;
  logic byte_last;

  logic class_write_q;
  logic [5:0] class_map_address;
  logic map_valid_q;
  logic map_first_q;
  logic map_last_q;
  logic [1:0] map_select_q;
  logic [CLASS_W-1:0] class_entry;
  logic class_valid_q;
  logic class_first_q;
  logic class_last_q;
  logic [CLASS_W-1:0] class_q;

  logic bank_write_lo_q;
  logic bank_write_hi_q;
  logic bank_read;
  logic use_loop_q;
  logic [7:0] alt_address_q;
  logic [7:0] bank_address;
  logic [63:0] bank_read_lo;
  logic [63:0] bank_read_hi;
  logic [63:0] bank_row;
  logic [7:0] entry;
  logic [5:0] resume_state;
  logic [STATE_W-1:0] state_q;
  logic [2:0] select_q;
  logic step_valid_q;
  logic step_last_q;
  logic [LENGTH_W-1:0] step_index_q;
  logic accept;

  logic segment_accept_q;
  logic [1:0] segment_position_q;
  logic segment_end_q;
  logic segment_last_q;
  logic pass_accept_q;
  logic [LENGTH_W-1:0] pass_offset_q;
  logic [SEGMENT_W-1:0] compare_index_q;
  logic segment_end_ahead;
  logic [SEGMENT_W-1:0] search_above_q;
  logic [STATE_W-1:0] entry_state;
  logic logged_accept;
  logic [LENGTH_W-1:0] logged_offset;
  logic [STATE_W-1:0] reference_state;
  logic equal;
  logic converged;

  logic report_valid_q;
  logic [1:0] report_kind_q;
  logic [STATE_W-1:0] final_state_q;
  logic report_match_q;
  logic [LENGTH_W-1:0] report_offset_q;

  // order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (order_valid) begin
      active_q <= 1'b1;
    end else if (finish) begin
      active_q <= 1'b0;
    end
  end

  dfa_clock_gate u_step_gate (
    .clk(clk),
    .enable(active_q || order_valid || trans_write || class_write),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (order_valid) begin
      rescan_q <= order_rescan;
      start_state_q <= order_state;
    end
  end

  // word buffer and byte feed
  dfa_lane_words u_words (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .take(order_valid),
    .take_rescan(order_rescan),
    .take_length(order_length),
    .stop(finish),
    .last_byte(last_byte),
    .request_valid(request_valid),
    .request_word(request_word),
    .request_grant(request_grant),
    .word_valid(word_valid),
    .word_data(word_data),
    .byte_data(byte_data),
    .byte_valid(byte_valid),
    .byte_first(byte_first),
    .byte_last(byte_last)
  );

  // class map read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_write_q <= 1'b0;
    end else begin
      class_write_q <= class_write;
    end
  end

  assign class_map_address = class_write_q ? write_row[5:0] : byte_data[7:2];

  dfa_class_map u_class_map (
    .clk(clk),
    .enable(byte_valid || class_write_q),
    .write(class_write_q),
    .address(class_map_address),
    .write_data(write_data[27:0]),
    .read_data(class_map_read)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid_q <= 1'b0;
      class_valid_q <= 1'b0;
    end else begin
      map_valid_q <= byte_valid && !finish;
      class_valid_q <= map_valid_q && !finish;
    end
  end

  always_ff @(posedge step_clk) begin
    map_first_q <= byte_first;
    map_last_q <= byte_last;
    map_select_q <= byte_data[1:0];
  end

  // class entry select
  assign class_map_entries = class_map_read;
  assign class_map_chosen = class_map_entries[map_select_q];
  assign class_entry = class_map_chosen[CLASS_W-1:0];

  always_ff @(posedge step_clk) begin
    class_q <= class_entry;
    class_first_q <= map_first_q;
    class_last_q <= map_last_q;
  end

  // transition banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_lo_q <= 1'b0;
      bank_write_hi_q <= 1'b0;
    end else begin
      bank_write_lo_q <= trans_write && !write_row[8];
      bank_write_hi_q <= trans_write && write_row[8];
    end
  end

  assign bank_read = class_valid_q;

  dfa_trans_bank u_bank_lo (
    .clk(clk),
    .enable(bank_read || bank_write_lo_q),
    .write(bank_write_lo_q),
    .address(bank_address),
    .write_data(write_data),
    .read_data(bank_read_lo)
  );

  dfa_trans_bank u_bank_hi (
    .clk(clk),
    .enable(bank_read || bank_write_hi_q),
    .write(bank_write_hi_q),
    .address(bank_address),
    .write_data(write_data),
    .read_data(bank_read_hi)
  );

  // step loop, closed in one cycle
  assign bank_row = state_q[6] ? bank_read_hi : bank_read_lo;
  assign entry = bank_row[{select_q, 3'b000} +: 8];
  assign accept = entry[7];
  assign bank_address = use_loop_q ? {entry[5:0], class_q[4:3]} : alt_address_q;

  // a step always completes in its cycle, so a byte that follows a gap or starts a pass reads from the registered state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_loop_q <= 1'b0;
      step_valid_q <= 1'b0;
    end else begin
      use_loop_q <= map_valid_q && class_valid_q && !map_first_q && !finish;
      step_valid_q <= class_valid_q && !finish;
    end
  end

  assign resume_state = step_valid_q ? entry[5:0] : state_q[5:0];

  always_ff @(posedge step_clk) begin
    if (trans_write) begin
      alt_address_q <= write_row[7:0];
    end else if (map_first_q) begin
      alt_address_q <= {start_state_q[5:0], class_entry[4:3]};
    end else begin
      alt_address_q <= {resume_state, class_entry[4:3]};
    end
  end

  always_ff @(posedge step_clk) begin
    if (class_valid_q && class_first_q) begin
      state_q <= start_state_q;
    end else if (step_valid_q) begin
      state_q <= entry[6:0];
    end

    if (class_valid_q) begin
      select_q <= class_q[2:0];
      step_last_q <= class_last_q;
      step_index_q <= class_first_q ? '0 : step_index_q + LENGTH_W'(1);
    end
  end

  // segment and pass accepts
  always_ff @(posedge step_clk) begin
    if (step_valid_q) begin
      if (step_index_q[1:0] == 2'd0) begin
        segment_accept_q <= accept;
        segment_position_q <= 2'd0;
      end else if (accept && !segment_accept_q) begin
        segment_accept_q <= 1'b1;
        segment_position_q <= step_index_q[1:0];
      end
      segment_last_q <= step_last_q;
    end

    if (class_valid_q && class_first_q) begin
      pass_accept_q <= 1'b0;
    end else if (step_valid_q && accept && !pass_accept_q) begin
      pass_accept_q <= 1'b1;
      pass_offset_q <= step_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_end_q <= 1'b0;
    end else begin
      segment_end_q <= step_valid_q && (step_index_q[1:0] == 2'd3 || step_last_q) && !finish;
    end
  end

  // log
  always_ff @(posedge step_clk) begin
    if (order_valid) begin
      compare_index_q <= '0;
    end else if (segment_end_q) begin
      compare_index_q <= compare_index_q + SEGMENT_W'(1);
    end
  end

  // The log's accept search reads its start entry two cycles before the result is used, so search_above_q runs two
  // cycles ahead of compare_index_q. It steps on the segment end that the class stage predicts for two edges later.
  assign segment_end_ahead = class_valid_q && (class_last_q || (!class_first_q && step_index_q[1:0] == 2'd2));

  always_ff @(posedge step_clk) begin
    if (order_valid) begin
      search_above_q <= '0;
    end else if (segment_end_ahead) begin
      search_above_q <= search_above_q + SEGMENT_W'(1);
    end
  end

  dfa_lane_log #(
    .DEPTH(LOG_DEPTH),
    .INDEX_W(SEGMENT_W)
  ) u_log (
    .clk(clk),
    .step_clk(step_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(segment_end_q),
    .index(compare_index_q),
    .search_above(search_above_q),
    .write_state(state_q),
    .write_accept(segment_accept_q),
    .write_position(segment_position_q),
    .last_index(last_byte[SEGMENT_W+1:2]),
    .entry_state(entry_state),
    .logged_accept(logged_accept),
    .logged_offset(logged_offset)
  );

  // the last entry always holds the final state, so the final segment compares against it
  assign reference_state = segment_last_q ? final_state_q : entry_state;
  assign equal = state_q == reference_state;
  assign converged = rescan_q && equal;
  assign finish = segment_end_q && (segment_last_q || converged);

  // report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid_q <= 1'b0;
    end else begin
      report_valid_q <= finish;
    end
  end

  always_ff @(posedge step_clk) begin
    if (finish) begin
      if (!rescan_q) begin
        report_kind_q <= REPORT_FIRST;
      end else if (equal) begin
        report_kind_q <= REPORT_CONVERGED;
      end else begin
        report_kind_q <= REPORT_NEW_FINAL;
      end

      if (!converged) begin
        final_state_q <= state_q;
      end

      report_match_q <= pass_accept_q || (converged && logged_accept);
      if (pass_accept_q) begin
        report_offset_q <= pass_offset_q;
      end else if (converged && logged_accept) begin
        report_offset_q <= logged_offset;
      end else begin
        report_offset_q <= '0;
      end
    end
  end

  assign report_valid = report_valid_q;
  assign report_kind = report_kind_q;
  assign report_state = final_state_q;
  assign report_match = report_match_q;
  assign report_offset = report_offset_q;

  // From power-up the reset reaches this module some cycles after the pins, and its state is arbitrary until
  // then; the assertions hold from the first edge that samples the reset. The flag feeds only the assertions,
  // so synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // orders come only to an idle lane, and table rows only while every lane is idle
  a_order_idle : assert property (@(posedge clk) !reset_seen || !rst_n || !order_valid || !active_q);
  a_write_idle : assert property (@(posedge clk) !reset_seen || !rst_n || !(trans_write || class_write) || !active_q);

endmodule
