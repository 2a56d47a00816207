module dfa_ingress
  import dfa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [127:0] in_data,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_abort,
  output logic         beat_last,
  output logic [127:0] beat_data,
  input  logic         beat_pop,

  output logic         discard,
  output logic         idle
);

  localparam int DEPTH = 4;

  // port registers
  logic         pin_valid;
  logic         pin_taken;
  logic         ready;
  logic         pin_first;
  logic [127:0] pin_data;

  always_ff @(posedge clk) begin
    pin_valid <= in_valid;
    pin_first <= in_first;
    pin_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_taken <= 1'b0;
    end else begin
      pin_taken <= ready;
    end
  end

  logic beat;

  assign beat = pin_valid && pin_taken;

  // framing
  logic                       hunting;
  logic                       skipping;
  logic [8:0]                 remaining;
  logic [PACKET_LENGTH_W-1:0] length;
  logic                       length_illegal;
  logic [8:0]                 length_words;

  assign length = pin_data[PACKET_LENGTH_W-1:0];
  assign length_illegal = length == '0 || length > PACKET_LENGTH_W'(MAX_PACKET_BYTES);
  assign length_words = length[12:4] + {8'd0, |length[3:0]};

  logic       push;
  logic       push_abort;
  logic       push_last;
  logic [8:0] remaining_next;

  always_comb begin
    push = 1'b0;
    push_abort = 1'b0;
    push_last = 1'b0;
    discard = 1'b0;
    remaining_next = remaining;
    if (beat && pin_first) begin
      push = 1'b1;
      push_abort = remaining != 9'd0;
      remaining_next = length_illegal ? 9'd0 : length_words;
    end else if (beat && remaining != 9'd0) begin
      push = 1'b1;
      push_last = remaining == 9'd1;
      remaining_next = remaining - 9'd1;
    end else if (beat) begin
      discard = !hunting && !skipping;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunting <= 1'b1;
      skipping <= 1'b0;
      remaining <= 9'd0;
    end else begin
      remaining <= remaining_next;
      if (beat && pin_first) begin
        hunting <= 1'b0;
        skipping <= length_illegal;
      end
    end
  end

  // skid fifo
  logic [127:0] fifo_data [DEPTH];
  logic [2:0]   fifo_flags [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= pin_data;
      fifo_flags[write_pointer] <= {pin_first, push_abort, push_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (beat_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, beat_pop};
    end
  end

  assign beat_valid = count != 3'd0;
  assign beat_data = fifo_data[read_pointer];
  assign beat_first = fifo_flags[read_pointer][2];
  assign beat_abort = fifo_flags[read_pointer][1];
  assign beat_last = fifo_flags[read_pointer][0];

  // ready
  // the room test ignores this cycle's pop and assumes that a beat is taken
  // at the coming edge, because in_valid is only seen one cycle later
  logic room;
  logic open_after;
  logic [3:0] occupancy;

  assign occupancy = {1'b0, count} + {3'd0, push} + {3'd0, ready};
  assign room = occupancy <= 4'(DEPTH - 1);
  assign open_after = remaining_next > {8'd0, ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= room && (enable || open_after);
    end
  end

  // The port is gated with the reset, which asserts asynchronously, so that
  // no beat is taken at the first edge of a core reset.
  assign in_ready = ready && rst_n;

  assign idle = !ready && !beat && remaining == 9'd0 && count == 3'd0;

endmodule
