module dfa_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no reset, so that only the foreign signal reaches the first stage
  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
