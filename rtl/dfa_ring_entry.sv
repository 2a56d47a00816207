module dfa_ring_entry
  import dfa_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        stopped,

  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [15:0] ring_in_data,

  output logic        word_valid,
  output logic        word_start,
  output logic [15:0] word_data
);

  localparam int QUIET_CYCLES = 16;

  // port registers
  logic [15:0] data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    word_start <= ring_in_start;
    data <= ring_in_data;
  end

  logic       header;
  logic [3:0] op;
  logic [8:0] address;

  assign header = word_valid && word_start;
  assign op = data[15:12];
  assign address = data[8:0];

  // enable as last written through the entry, and the time since that write
  logic       enable;
  logic       control_open;
  logic       control_write;
  logic [4:0] quiet;

  assign control_write = word_valid && !word_start && control_open;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable <= 1'b0;
      control_open <= 1'b0;
      quiet <= 5'd0;
    end else begin
      if (header) begin
        control_open <= op == OP_REG_WRITE && address == 9'h001 && !data[HDR_REFUSED];
      end else if (control_write) begin
        control_open <= 1'b0;
        enable <= data[0];
      end

      if (control_write) begin
        quiet <= 5'd0;
      end else if (quiet != 5'(QUIET_CYCLES)) begin
        quiet <= quiet + 5'd1;
      end
    end
  end

  // refusal, decided once per frame on its header
  logic guarded;
  logic refuse;

  assign guarded = op == OP_TRANS_ROW || op == OP_CLASS_ROW || (op == OP_REG_WRITE && address == 9'h003);
  assign refuse = header && guarded && !(stopped && !enable && quiet == 5'(QUIET_CYCLES));

  assign word_data = data | (16'(refuse) << HDR_REFUSED);

endmodule
