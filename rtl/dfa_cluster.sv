module dfa_cluster
  import dfa_pkg::*;
#(
  parameter int LANES = CLUSTER_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  output logic feed_req_valid,
  output logic [LANE_W-1:0] feed_req_lane,
  output logic [WORD_W-1:0] feed_req_word,
  input  logic feed_valid,
  input  logic [LANE_W-1:0] feed_lane,
  input  logic [127:0] feed_data,

  input  logic [LANES-1:0] order_valid,
  input  logic [LANES-1:0] order_rescan,
  input  logic [LANES*STATE_W-1:0] order_state,
  input  logic [LANES*LENGTH_W-1:0] order_length,

  output logic [LANES-1:0] report_valid,
  output logic [LANES*2-1:0] report_kind,
  output logic [LANES*STATE_W-1:0] report_state,
  output logic [LANES-1:0] report_match,
  output logic [LANES*LENGTH_W-1:0] report_offset,
  output logic report_busy,

  input  logic ring_in_valid,
  input  logic ring_in_start,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_start,
  output logic [15:0] ring_out_data,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic scan_en,
  input  logic test_mode
  // verilator lint_on UNUSEDSIGNAL
);

  logic rst_n_q;
  logic ring_rst_n_q;

  logic [LANES-1:0] order_valid_q;
  logic [LANES-1:0] order_rescan_q;
  logic [LANES*STATE_W-1:0] order_state_q;
  logic [LANES*LENGTH_W-1:0] order_length_q;

  logic [LANES-1:0] lane_report_valid;
  logic [LANES*2-1:0] lane_report_kind;
  logic [LANES*STATE_W-1:0] lane_report_state;
  logic [LANES-1:0] lane_report_match;
  logic [LANES*LENGTH_W-1:0] lane_report_offset;
  logic [LANES-1:0] report_valid_q;
  logic [LANES*2-1:0] report_kind_q;
  logic [LANES*STATE_W-1:0] report_state_q;
  logic [LANES-1:0] report_match_q;
  logic [LANES*LENGTH_W-1:0] report_offset_q;

  logic [LANES-1:0] lane_request;
  logic [LANES*WORD_W-1:0] lane_request_word;
  logic [LANES-1:0] lane_grant;
  logic [LANES-1:0] lane_word_valid;
  logic [127:0] lane_word_data;

  logic row_request;
  logic row_class;
  logic [8:0] row_address;
  logic [63:0] row_data;
  logic row_acknowledge;
  logic trans_write;
  logic class_write;
  logic [8:0] write_row;
  logic [63:0] write_data;

  // resets, already synchronized at the top
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
  end

  // orders
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      order_valid_q <= '0;
    end else begin
      order_valid_q <= order_valid;
    end
  end

  always_ff @(posedge clk) begin
    order_rescan_q <= order_rescan;
    order_state_q <= order_state;
    order_length_q <= order_length;
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dfa_lane #(
      .LANES(LANES)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n_q),
      .scan_en(scan_en),
      .order_valid(order_valid_q[lane]),
      .order_rescan(order_rescan_q[lane]),
      .order_state(order_state_q[lane*STATE_W +: STATE_W]),
      .order_length(order_length_q[lane*LENGTH_W +: LENGTH_W]),
      .report_valid(lane_report_valid[lane]),
      .report_kind(lane_report_kind[lane*2 +: 2]),
      .report_state(lane_report_state[lane*STATE_W +: STATE_W]),
      .report_match(lane_report_match[lane]),
      .report_offset(lane_report_offset[lane*LENGTH_W +: LENGTH_W]),
      .request_valid(lane_request[lane]),
      .request_word(lane_request_word[lane*WORD_W +: WORD_W]),
      .request_grant(lane_grant[lane]),
      .word_valid(lane_word_valid[lane]),
      .word_data(lane_word_data),
      .trans_write(trans_write),
      .class_write(class_write),
      .write_row(write_row),
      .write_data(write_data)
    );
  end

  // reports
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      report_valid_q <= '0;
    end else begin
      report_valid_q <= lane_report_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_kind_q <= lane_report_kind;
    report_state_q <= lane_report_state;
    report_match_q <= lane_report_match;
    report_offset_q <= lane_report_offset;
  end

  assign report_valid = report_valid_q;
  assign report_kind = report_kind_q;
  assign report_state = report_state_q;
  assign report_match = report_match_q;
  assign report_offset = report_offset_q;

  // word requests and returns
  dfa_cluster_feed #(
    .LANES(LANES)
  ) u_feed (
    .clk(clk),
    .rst_n(rst_n_q),
    .lane_request(lane_request),
    .lane_request_word(lane_request_word),
    .lane_grant(lane_grant),
    .lane_word_valid(lane_word_valid),
    .lane_word_data(lane_word_data),
    .feed_req_valid(feed_req_valid),
    .feed_req_lane(feed_req_lane),
    .feed_req_word(feed_req_word),
    .feed_valid(feed_valid),
    .feed_lane(feed_lane),
    .feed_data(feed_data)
  );

  // control ring and table rows
  dfa_cluster_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_q),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .row_request(row_request),
    .row_class(row_class),
    .row_address(row_address),
    .row_data(row_data),
    .row_acknowledge(row_acknowledge)
  );

  dfa_cluster_tables u_tables (
    .clk(clk),
    .rst_n(rst_n_q),
    .row_request(row_request),
    .row_class(row_class),
    .row_address(row_address),
    .row_data(row_data),
    .row_acknowledge(row_acknowledge),
    .trans_write(trans_write),
    .class_write(class_write),
    .write_row(write_row),
    .write_data(write_data),
    .busy(report_busy)
  );

  // chains are stitched after synthesis, and test_mode has no load inside the cluster
  assign scan_out = '0;

endmodule
