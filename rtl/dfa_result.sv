module dfa_result (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_pending,
  input  logic [1:0]  result_slot,
  input  logic [1:0]  result_status,
  input  logic [31:0] result_tag,
  input  logic [6:0]  result_start,
  input  logic [4:0]  result_chunk_words,
  input  logic [4:0]  result_lanes,
  input  logic [6:0]  result_size,
  output logic        result_retire,

  output logic        read_enable,
  output logic [5:0]  read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        push_valid,
  output logic [63:0] push_data,
  output logic [6:0]  push_size,
  input  logic        push_room
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN,
    EMIT
  } phase_t;

  phase_t phase;

  logic [3:0] row;
  logic [3:0] last_row;
  logic       returning;
  logic       returning_last;
  logic [3:0] returning_row;

  assign last_row = 4'((result_lanes - 5'd1) >> 1);
  assign read_enable = phase == READ;
  assign read_address = {result_slot, row};

  // records of one row
  logic [6:0]  state_low;
  logic        match_low;
  logic [8:0]  offset_low;
  logic [6:0]  state_high;
  logic        match_high;
  logic [8:0]  offset_high;

  assign state_low = read_data[6:0];
  assign match_low = read_data[7];
  assign offset_low = read_data[16:8];
  assign state_high = read_data[38:32];
  assign match_high = read_data[39];
  assign offset_high = read_data[48:40];

  logic [4:0]  lane_low;
  logic [4:0]  lane_high;
  logic        high_valid;
  logic [8:0]  chunk_bytes;
  logic [12:0] lane_bytes;

  assign lane_low = {returning_row, 1'b0};
  assign lane_high = {returning_row, 1'b1};
  assign high_valid = lane_high < result_lanes;
  assign chunk_bytes = {result_chunk_words, 4'd0};

  logic        found;
  logic [12:0] first_offset;
  logic [6:0]  final_state;
  logic [7:0]  sequence_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      returning <= 1'b0;
      sequence_number <= 8'd0;
    end else begin
      returning <= read_enable;
      case (phase)
        IDLE: begin
          if (result_pending && result_status == 2'd0) begin
            phase <= READ;
          end else if (result_pending) begin
            phase <= EMIT;
          end
        end
        READ: begin
          if (row == last_row) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (returning && returning_last) begin
            phase <= EMIT;
          end
        end
        EMIT: begin
          if (push_room) begin
            phase <= IDLE;
            sequence_number <= sequence_number + 8'd1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      row <= 4'd0;
      lane_bytes <= 13'd0;
      found <= 1'b0;
      first_offset <= 13'd0;
      final_state <= result_start;
    end
    if (read_enable) begin
      row <= row + 4'd1;
      returning_row <= row;
      returning_last <= row == last_row;
    end

    // lowest lane with an accept, and the last lane's final state
    if (returning) begin
      lane_bytes <= lane_bytes + {3'd0, chunk_bytes, 1'b0};
      if (!found && match_low) begin
        found <= 1'b1;
        first_offset <= lane_bytes + {4'd0, offset_low};
      end else if (!found && high_valid && match_high) begin
        found <= 1'b1;
        first_offset <= lane_bytes + {4'd0, chunk_bytes} + {4'd0, offset_high};
      end
      if (lane_low == result_lanes - 5'd1) begin
        final_state <= state_low;
      end
      if (high_valid && lane_high == result_lanes - 5'd1) begin
        final_state <= state_high;
      end
    end
  end

  assign push_valid = phase == EMIT && push_room;
  assign push_data = {result_tag, sequence_number, 1'b0, result_status, first_offset, found, final_state};
  assign push_size = result_size;
  assign result_retire = push_valid;

endmodule
