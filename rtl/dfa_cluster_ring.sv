module dfa_cluster_ring
  import dfa_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic ring_in_valid,
  input  logic ring_in_start,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_start,
  output logic [15:0] ring_out_data,

  output logic row_request,
  output logic row_class,
  output logic [8:0] row_address,
  output logic [63:0] row_data,
  input  logic row_acknowledge
);

  logic acknowledge_synced;
  logic out_valid_q;
  logic out_start_q;
  logic [15:0] out_data_q;
  logic dropped_here_q;
  logic incoming_row;
  logic drop;
  logic frame_open_q;
  logic [1:0] word_index_q;
  logic header;
  logic header_taken;
  logic data_taken;
  logic frame_done;
  logic request_q;
  logic row_class_q;
  logic [8:0] row_address_q;
  logic [63:0] row_data_q;

  dfa_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(row_acknowledge),
    .q(acknowledge_synced)
  );

  // a row header that meets a busy handshake is marked on its way through
  assign incoming_row = ring_in_valid && ring_in_start && !ring_in_data[HDR_REFUSED]
                        && (ring_in_data[15:12] == OP_TRANS_ROW || ring_in_data[15:12] == OP_CLASS_ROW);
  assign drop = incoming_row && (request_q || acknowledge_synced || frame_done);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      dropped_here_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
      dropped_here_q <= drop;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_start_q <= ring_in_start;
    out_data_q <= {ring_in_data[15:11], ring_in_data[HDR_DROPPED] || drop, ring_in_data[9:0]};
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_start = out_start_q;
  assign ring_out_data = out_data_q;

  // row assembly from the registered word
  assign header = out_valid_q && out_start_q;
  assign header_taken = header && !dropped_here_q && !out_data_q[HDR_REFUSED]
                        && (out_data_q[15:12] == OP_TRANS_ROW || out_data_q[15:12] == OP_CLASS_ROW);
  assign data_taken = out_valid_q && !out_start_q && frame_open_q;
  assign frame_done = data_taken && word_index_q == (row_class_q ? 2'd1 : 2'd3);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_open_q <= 1'b0;
      word_index_q <= 2'd0;
      request_q <= 1'b0;
    end else begin
      if (header) begin
        frame_open_q <= header_taken;
        word_index_q <= 2'd0;
      end else if (data_taken) begin
        frame_open_q <= !frame_done;
        word_index_q <= word_index_q + 2'd1;
      end

      if (frame_done) begin
        request_q <= 1'b1;
      end else if (acknowledge_synced) begin
        request_q <= 1'b0;
      end
    end
  end

  // row registers keep no reset, so a ring reset cannot change a row that clk is copying
  always_ff @(posedge ring_clk) begin
    if (header_taken) begin
      row_class_q <= out_data_q[15:12] == OP_CLASS_ROW;
      row_address_q <= out_data_q[8:0];
    end
    // words go to fixed slices, because yosys writes an indexed part-select here as a select
    // from a negative base, which verilator then reads without the shift
    if (data_taken) begin
      case (word_index_q)
        2'd0: row_data_q[15:0] <= out_data_q;
        2'd1: row_data_q[31:16] <= out_data_q;
        2'd2: row_data_q[47:32] <= out_data_q;
        2'd3: row_data_q[63:48] <= out_data_q;
      endcase
    end
  end

  assign row_request = request_q;
  assign row_class = row_class_q;
  assign row_address = row_address_q;
  assign row_data = row_data_q;

endmodule
