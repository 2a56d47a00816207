module dfa_egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic [6:0]  push_size,
  output logic        push_room,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  output logic        release_valid,
  output logic [6:0]  release_size
);

  // out_ready is the one port input used in its own cycle, because the head
  // entry drives out_valid and out_data. It only selects the head's next value.
  logic        head_valid;
  logic [6:0]  head_size;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [6:0]  spare_size;
  logic        take;
  logic        head_free;

  // arrival stage
  // The result assembler stands in the west column and this stage at the east edge, so a result crosses the die
  // into the arrival register before it enters the two entries. A push is accepted only when the arrival register
  // and the spare entry are both empty: the result in the arrival register then always finds an entry free in the
  // next cycle. The assembler pushes at most every second cycle, so this costs no throughput.
  logic        arrive_valid;
  logic [63:0] arrive_data;
  logic [6:0]  arrive_size;

  assign take = head_valid && out_ready;
  assign head_free = take || !head_valid;
  assign push_room = !spare_valid && !arrive_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_data <= push_data;
    arrive_size <= push_size;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || arrive_valid;
      end
      if (spare_valid) begin
        spare_valid <= !head_free;
      end else begin
        spare_valid <= arrive_valid && !head_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && spare_valid) begin
      out_data <= spare_data;
      head_size <= spare_size;
    end else if (head_free && arrive_valid) begin
      out_data <= arrive_data;
      head_size <= arrive_size;
    end
    if (arrive_valid && !spare_valid) begin
      spare_data <= arrive_data;
      spare_size <= arrive_size;
    end
  end

  // The port is gated with the reset, which asserts asynchronously, so that
  // no result is taken at the first edge of a core reset.
  assign out_valid = head_valid && rst_n;

  // buffer space returns one cycle after the result is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    release_size <= head_size;
  end

endmodule
