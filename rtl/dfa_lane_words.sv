module dfa_lane_words
  import dfa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic take,
  input  logic take_rescan,
  input  logic [LENGTH_W-1:0] take_length,
  input  logic stop,
  output logic [LENGTH_W-1:0] last_byte,

  output logic request_valid,
  output logic [WORD_W-1:0] request_word,
  input  logic request_grant,
  input  logic word_valid,
  input  logic [127:0] word_data,

  output logic [7:0] byte_data,
  output logic byte_valid,
  output logic byte_first,
  output logic byte_last
);

  logic [LENGTH_W-1:0] last_byte_q;
  logic pass_q;
  logic flushing_q;
  logic [1:0] outstanding_q;
  logic [1:0] outstanding_next;
  logic [WORD_W-1:0] next_word_q;
  logic requests_done_q;
  logic first_pending_q;
  logic first_valid_q;
  logic [1:0] fifo_count_q;
  logic [1:0] fifo_count_next;
  logic fifo_head_q;
  logic fifo_tail;
  logic [2:0] fifo_claimed;
  logic word_accept;
  logic first_load;
  logic [1:0] slot_load;
  logic first_clk;
  logic [127:0] first_word_q;
  logic [1:0][127:0] slot_word;
  logic feeding_q;
  logic [LENGTH_W-1:0] pointer_q;
  logic [LENGTH_W-1:0] pointer_now;
  logic from_first;
  logic byte_ready;
  logic byte_send;
  logic byte_is_last;
  logic fifo_pop;
  logic [127:0] source_word;
  logic [7:0] byte_q;
  logic byte_valid_q;
  logic byte_first_q;
  logic byte_last_q;

  assign last_byte = last_byte_q;

  // chunk length
  always_ff @(posedge clk) begin
    if (take && !take_rescan) begin
      last_byte_q <= take_length - LENGTH_W'(1);
    end
  end

  // word requests
  assign fifo_claimed = {1'b0, fifo_count_q} + {1'b0, outstanding_q} - {2'b00, first_pending_q};
  assign request_valid = pass_q && !flushing_q && !requests_done_q && (next_word_q == '0 || fifo_claimed < 3'd2);
  assign request_word = next_word_q;
  assign outstanding_next = outstanding_q + {1'b0, request_grant} - {1'b0, word_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_q <= 1'b0;
      flushing_q <= 1'b0;
      outstanding_q <= '0;
      next_word_q <= '0;
      requests_done_q <= 1'b1;
      first_pending_q <= 1'b0;
      first_valid_q <= 1'b0;
    end else begin
      outstanding_q <= outstanding_next;

      // words of an abandoned pass are dropped before the next request goes out
      flushing_q <= (take || flushing_q) && outstanding_next != '0;

      if (take) begin
        pass_q <= 1'b1;
      end else if (stop) begin
        pass_q <= 1'b0;
      end

      if (take) begin
        next_word_q <= take_rescan ? WORD_W'(1) : '0;
        requests_done_q <= take_rescan && last_byte_q[LENGTH_W-1:4] == '0;
      end else if (request_grant) begin
        next_word_q <= next_word_q + WORD_W'(1);
        requests_done_q <= next_word_q == last_byte_q[LENGTH_W-1:4];
      end

      if (take) begin
        first_pending_q <= 1'b0;
      end else if (request_grant && next_word_q == '0) begin
        first_pending_q <= 1'b1;
      end else if (first_load) begin
        first_pending_q <= 1'b0;
      end

      if (take && !take_rescan) begin
        first_valid_q <= 1'b0;
      end else if (first_load) begin
        first_valid_q <= 1'b1;
      end
    end
  end

  // word returns
  assign word_accept = word_valid && !flushing_q && !take;
  assign fifo_tail = fifo_head_q ^ fifo_count_q[0];
  assign first_load = word_accept && first_pending_q;
  assign slot_load[0] = word_accept && !first_pending_q && !fifo_tail;
  assign slot_load[1] = word_accept && !first_pending_q && fifo_tail;

  dfa_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word_q <= word_data;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic slot_clk;
    logic [127:0] word_q;

    dfa_clock_gate u_gate (
      .clk(clk),
      .enable(slot_load[slot]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= word_data;
    end

    assign slot_word[slot] = word_q;
  end

  // byte feed
  assign pointer_now = take ? '0 : pointer_q;
  assign from_first = pointer_now[LENGTH_W-1:4] == '0;
  assign byte_ready = from_first ? first_valid_q && (!take || take_rescan) : fifo_count_q != '0 && !take;
  assign byte_send = (take || feeding_q) && byte_ready && !stop;
  assign byte_is_last = pointer_now == last_byte_q;
  assign fifo_pop = byte_send && !from_first && (pointer_now[3:0] == 4'hf || byte_is_last);
  assign source_word = from_first ? first_word_q : slot_word[fifo_head_q];
  assign fifo_count_next = fifo_count_q + {1'b0, |slot_load} - {1'b0, fifo_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count_q <= '0;
      fifo_head_q <= 1'b0;
      feeding_q <= 1'b0;
      pointer_q <= '0;
      byte_valid_q <= 1'b0;
    end else begin
      if (take) begin
        fifo_count_q <= '0;
        fifo_head_q <= 1'b0;
      end else begin
        fifo_count_q <= fifo_count_next;
        fifo_head_q <= fifo_head_q ^ fifo_pop;
      end

      feeding_q <= (take || feeding_q) && !stop && !(byte_send && byte_is_last);
      pointer_q <= byte_send ? pointer_now + LENGTH_W'(1) : pointer_now;
      byte_valid_q <= byte_send;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_send) begin
      byte_q <= source_word[{pointer_now[3:0], 3'b000} +: 8];
      byte_first_q <= pointer_now == '0;
      byte_last_q <= byte_is_last;
    end
  end

  assign byte_data = byte_q;
  assign byte_valid = byte_valid_q;
  assign byte_first = byte_first_q;
  assign byte_last = byte_last_q;

endmodule
