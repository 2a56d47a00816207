module dfa_cluster_feed
  import dfa_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [LANES-1:0] lane_request,
  input  logic [LANES*WORD_W-1:0] lane_request_word,
  output logic [LANES-1:0] lane_grant,
  output logic [LANES-1:0] lane_word_valid,
  output logic [127:0] lane_word_data,

  output logic feed_req_valid,
  output logic [LANE_W-1:0] feed_req_lane,
  output logic [WORD_W-1:0] feed_req_word,
  input  logic feed_valid,
  input  logic [LANE_W-1:0] feed_lane,
  input  logic [127:0] feed_data
);

  logic [LANE_W-1:0] last_q;
  logic found;
  logic [LANE_W-1:0] chosen;
  logic request_valid_q;
  logic [LANE_W-1:0] request_lane_q;
  logic [WORD_W-1:0] request_word_q;
  logic feed_valid_q;
  logic [LANE_W-1:0] feed_lane_q;
  logic [127:0] feed_data_q;

  // round robin, starting after the lane served last
  always_comb begin
    found = 1'b0;
    chosen = last_q;
    lane_grant = '0;
    for (int offset = 1; offset <= LANES; offset++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!found && lane_request[lane] && (lane == int'(last_q) + offset || lane == int'(last_q) + offset - LANES)) begin
          found = 1'b1;
          chosen = LANE_W'(lane);
          lane_grant[lane] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= LANE_W'(LANES - 1);
      request_valid_q <= 1'b0;
    end else begin
      if (found) begin
        last_q <= chosen;
      end
      request_valid_q <= found;
    end
  end

  always_ff @(posedge clk) begin
    request_lane_q <= chosen;
    request_word_q <= lane_request_word[chosen*WORD_W +: WORD_W];
  end

  assign feed_req_valid = request_valid_q;
  assign feed_req_lane = request_lane_q;
  assign feed_req_word = request_word_q;

  // word returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid_q <= 1'b0;
    end else begin
      feed_valid_q <= feed_valid;
    end
  end

  always_ff @(posedge clk) begin
    feed_lane_q <= feed_lane;
    feed_data_q <= feed_data;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    assign lane_word_valid[lane] = feed_valid_q && feed_lane_q == LANE_W'(lane);
  end

  assign lane_word_data = feed_data_q;

endmodule
