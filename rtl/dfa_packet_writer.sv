module dfa_packet_writer #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_abort,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  output logic         beat_pop,

  input  logic         release_valid,
  input  logic [6:0]   release_size,

  input  logic         context_free,
  output logic         alloc_valid,
  output logic [1:0]   alloc_status,
  output logic [31:0]  alloc_tag,
  output logic [6:0]   alloc_start,
  output logic [4:0]   alloc_chunk_words,
  output logic [7:0]   alloc_base,
  output logic [6:0]   alloc_size,
  output logic         finish_valid,
  output logic [1:0]   finish_status,
  output logic [4:0]   finish_lanes,
  output logic [8:0]   finish_last_length,

  output logic [3:0]   write_request,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  input  logic [3:0]   write_grant,

  output logic         idle
);

  localparam int TOTAL_LANES = 4 * LANES;
  localparam int MAX_CHUNK_WORDS = (256 + TOTAL_LANES - 1) / TOTAL_LANES;

  // chunk words = ceil(words / TOTAL_LANES), as a one-hot range decode
  function automatic logic [4:0] chunk_words_of(input logic [8:0] words);
    logic [4:0] result;
    result = 5'd0;
    for (int k = 1; k <= MAX_CHUNK_WORDS; k++) begin
      if (words > 9'((k - 1) * TOTAL_LANES) && words <= 9'(k * TOTAL_LANES)) begin
        result = result | 5'(k);
      end
    end
    return result;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    WORDS,
    SIZE,
    ALLOCATE,
    DATA
  } phase_t;

  phase_t phase;

  // descriptor
  logic [12:0] length;
  logic [6:0]  start_state;
  logic [31:0] tag;
  logic        illegal;
  logic [8:0]  words;
  logic [4:0]  chunk_words;
  logic [6:0]  size;

  logic [12:0] new_length;

  assign new_length = beat_data[12:0];

  // write register
  logic       write_pending;
  logic       write_last;
  logic [1:0] write_bank;
  logic       write_granted;

  assign write_granted = |write_grant;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_request[c] = write_pending && write_bank == 2'(c);
    end
  end

  logic take_descriptor;
  logic take_data;

  assign take_descriptor = beat_valid && beat_first && !write_pending && (phase == IDLE || phase == DATA);
  assign take_data = beat_valid && !beat_first && phase == DATA && (!write_pending || write_granted);
  assign beat_pop = take_descriptor || take_data;

  // buffer pointers
  logic [8:0] head;
  logic [8:0] tail;
  logic [7:0] base;
  logic [8:0] used;
  logic [9:0] needed;
  logic       room;

  assign used = head - tail;
  assign needed = {1'b0, used} + {3'd0, size};
  assign room = needed <= 10'd256;

  logic allocate;

  assign allocate = phase == ALLOCATE && context_free && (illegal || room);

  // position of the next data beat
  logic [1:0]  bank;
  logic [2:0]  lane;
  logic [4:0]  lane_index;
  logic [4:0]  word;
  logic [6:0]  offset;
  logic [12:0] chunk_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      head <= 9'd0;
      tail <= 9'd0;
      write_pending <= 1'b0;
    end else begin
      if (release_valid) begin
        tail <= tail + {2'd0, release_size};
      end

      case (phase)
        IDLE: begin
          if (take_descriptor) begin
            phase <= WORDS;
          end
        end
        WORDS: begin
          phase <= SIZE;
        end
        SIZE: begin
          phase <= ALLOCATE;
        end
        ALLOCATE: begin
          if (allocate && illegal) begin
            phase <= IDLE;
          end else if (allocate) begin
            phase <= DATA;
          end
        end
        DATA: begin
          if (take_descriptor) begin
            phase <= WORDS;
          end else if (take_data && beat_last) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase

      // an abandoned packet is the newest region, so it is given back whole
      if (take_descriptor && beat_abort) begin
        head <= head - {2'd0, size};
      end else if (allocate && !illegal) begin
        head <= head + {2'd0, size};
      end

      if (take_data) begin
        write_pending <= 1'b1;
      end else if (write_granted) begin
        write_pending <= 1'b0;
      end
    end
  end

  // descriptor fields and sizes
  always_ff @(posedge clk) begin
    if (take_descriptor) begin
      length <= new_length;
      start_state <= beat_data[22:16];
      tag <= beat_data[63:32];
      illegal <= (new_length == 13'd0) || (new_length > 13'd4096);
      words <= new_length[12:4] + {8'd0, |new_length[3:0]};
    end
    if (phase == WORDS) begin
      chunk_words <= chunk_words_of(words);
    end
    if (phase == SIZE) begin
      size <= 7'(LANES) * {2'd0, chunk_words};
    end
    if (allocate) begin
      base <= head[7:0];
    end
  end

  // data beats
  always_ff @(posedge clk) begin
    if (allocate) begin
      bank <= 2'd0;
      lane <= 3'd0;
      lane_index <= 5'd0;
      word <= 5'd0;
      offset <= 7'd0;
      chunk_start <= 13'd0;
    end else if (take_data) begin
      if (word == chunk_words - 5'd1) begin
        word <= 5'd0;
        lane_index <= lane_index + 5'd1;
        chunk_start <= chunk_start + {4'd0, chunk_words, 4'd0};
        if (lane == 3'(LANES - 1)) begin
          lane <= 3'd0;
          bank <= bank + 2'd1;
          offset <= 7'd0;
        end else begin
          lane <= lane + 3'd1;
          offset <= offset + 7'd1;
        end
      end else begin
        word <= word + 5'd1;
        offset <= offset + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_data) begin
      write_bank <= bank;
      write_address <= base + {1'b0, offset};
      write_data <= beat_data;
      write_last <= beat_last;
    end
    if (take_data && beat_last) begin
      finish_lanes <= lane_index + 5'd1;
      finish_last_length <= 9'(length - chunk_start);
    end
  end

  // contexts
  assign alloc_valid = allocate;
  assign alloc_status = illegal ? 2'd1 : 2'd0;
  assign alloc_tag = tag;
  assign alloc_start = start_state;
  assign alloc_chunk_words = chunk_words;
  assign alloc_base = head[7:0];
  assign alloc_size = illegal ? 7'd0 : size;

  assign finish_valid = (take_descriptor && beat_abort) || (write_pending && write_last && write_granted);
  assign finish_status = write_pending ? 2'd0 : 2'd2;

  assign idle = phase == IDLE && !write_pending;

endmodule
