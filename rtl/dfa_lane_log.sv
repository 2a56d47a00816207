module dfa_lane_log
  import dfa_pkg::*;
#(
  parameter int DEPTH = 64,
  parameter int INDEX_W = 6
) (
  input  logic clk,
  input  logic step_clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic write,
  input  logic [INDEX_W-1:0] index,
  input  logic [INDEX_W-1:0] search_above,
  input  logic [STATE_W-1:0] write_state,
  input  logic write_accept,
  input  logic [1:0] write_position,
  input  logic [INDEX_W-1:0] last_index,

  output logic [STATE_W-1:0] entry_state,
  output logic logged_accept,
  output logic [LENGTH_W-1:0] logged_offset
);

  logic [DEPTH-1:0][STATE_W-1:0] state;
  logic [DEPTH-1:0] accept;
  logic [DEPTH-1:0][1:0] position;
  logic search_found;
  logic [INDEX_W-1:0] search_index;
  logic search_found_q;
  logic [INDEX_W-1:0] search_index_q;
  logic [STATE_W-1:0] entry_state_q;
  logic logged_accept_q;
  logic [LENGTH_W-1:0] logged_offset_q;

  // one gate per entry, also open in reset to clear the accept bits
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [STATE_W-1:0] state_q;
    logic accept_q;
    logic [1:0] position_q;

    dfa_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (write && index == INDEX_W'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      state_q <= write_state;
      accept_q <= rst_n && write_accept;
      position_q <= write_position;
    end

    assign state[entry] = state_q;
    assign accept[entry] = accept_q;
    assign position[entry] = position_q;
  end

  // The search takes two register stages, so it looks above the entry that the compare will hold when its result
  // is read (search_above), not above the current one. A last segment of one or two bytes ends within those two
  // cycles, and a search from the current entry would still see that segment's own first-pass accept.
  always_comb begin
    search_found = 1'b0;
    search_index = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (accept[entry] && INDEX_W'(entry) > search_above) begin
        search_found = 1'b1;
        search_index = INDEX_W'(entry);
      end
    end
  end

  always_ff @(posedge step_clk) begin
    entry_state_q <= state[index];
    search_found_q <= search_found;
    search_index_q <= search_index;
    logged_accept_q <= search_found_q && search_index_q <= last_index;
    logged_offset_q <= LENGTH_W'({search_index_q, position[search_index_q]});
  end

  assign entry_state = entry_state_q;
  assign logged_accept = logged_accept_q;
  assign logged_offset = logged_offset_q;

endmodule
