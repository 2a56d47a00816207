module dfa_ring_regs
  import dfa_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        word_valid,
  input  logic        word_start,
  input  logic [15:0] word_data,

  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [15:0] ring_out_data,

  input  logic        core_stopped,
  input  logic [15:0] core_packets,
  input  logic [15:0] core_errors,

  output logic        enable,
  output logic [6:0]  guess,
  output logic        stopped
);

  dfa_sync u_stopped_sync (
    .clk(ring_clk),
    .d(core_stopped),
    .q(stopped)
  );

  logic       header;
  logic [3:0] op;

  assign header = word_valid && word_start;
  assign op = word_data[15:12];

  // open register frame
  logic       frame_open;
  logic       frame_write;
  logic       frame_refused;
  logic [8:0] frame_address;
  logic       data_word;

  assign data_word = word_valid && !word_start && frame_open;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_open <= 1'b0;
    end else if (header) begin
      frame_open <= op == OP_REG_WRITE || op == OP_REG_READ;
    end else if (data_word) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      frame_write <= op == OP_REG_WRITE;
      frame_refused <= word_data[HDR_REFUSED];
      frame_address <= word_data[8:0];
    end
  end

  // registers
  logic overrun;
  logic refused;
  logic write;

  assign write = data_word && frame_write && !frame_refused;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable <= 1'b0;
      guess <= 7'd0;
      overrun <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (write && frame_address == 9'h001) begin
        enable <= word_data[0] && !overrun;
      end
      if (write && frame_address == 9'h003) begin
        guess <= word_data[6:0];
      end

      if (header && word_data[HDR_DROPPED]) begin
        overrun <= 1'b1;
      end else if (write && frame_address == 9'h001 && word_data[1]) begin
        overrun <= 1'b0;
      end

      if (header && word_data[HDR_REFUSED] && op != OP_REG_READ) begin
        refused <= 1'b1;
      end else if (write && frame_address == 9'h001 && word_data[1]) begin
        refused <= 1'b0;
      end
    end
  end

  // read data
  // the clk counters are shown only while stopped, when they hold still
  logic        counters_visible;
  logic [15:0] read_value;

  assign counters_visible = stopped && !enable;

  always_comb begin
    case (frame_address)
      9'h000: read_value = {8'hdf, 4'd1, 4'(LANES)};
      9'h001: read_value = {15'd0, enable};
      9'h002: read_value = {13'd0, refused, overrun, stopped};
      9'h003: read_value = {9'd0, guess};
      9'h004: read_value = counters_visible ? core_packets : 16'd0;
      9'h005: read_value = counters_visible ? core_errors : 16'd0;
      default: read_value = 16'd0;
    endcase
  end

  // port registers
  logic out_word_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_word_valid <= 1'b0;
      ring_out_start <= 1'b0;
    end else begin
      out_word_valid <= word_valid;
      ring_out_start <= word_start;
    end
  end

  // The valid is gated with the reset, which asserts asynchronously, so that
  // no word leaves at the first edge of a ring reset.
  assign ring_out_valid = out_word_valid && ring_rst_n;

  always_ff @(posedge ring_clk) begin
    if (data_word && !frame_write) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= word_data;
    end
  end

endmodule
