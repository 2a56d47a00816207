module dfa_cluster_tables (
  input  logic clk,
  input  logic rst_n,

  input  logic row_request,
  input  logic row_class,
  input  logic [8:0] row_address,
  input  logic [63:0] row_data,
  output logic row_acknowledge,

  output logic trans_write,
  output logic class_write,
  output logic [8:0] write_row,
  output logic [63:0] write_data,
  output logic busy
);

  logic request_synced;
  logic acknowledge_q;
  logic [1:0] pending_q;
  logic copy;
  logic write_class_q;
  logic [8:0] write_row_q;
  logic [63:0] write_data_q;
  logic busy_q;

  dfa_sync u_request_sync (
    .clk(clk),
    .d(row_request),
    .q(request_synced)
  );

  // the ring side holds the row while its request is high, so one copy is safe
  assign copy = request_synced && !acknowledge_q && pending_q == 2'b00;

  always_ff @(posedge clk) begin
    if (copy) begin
      write_class_q <= row_class;
      write_row_q <= row_address;
      write_data_q <= row_data;
    end
  end

  // acknowledge only after the lanes have written, so a reset in between repeats the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 2'b00;
      acknowledge_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      pending_q <= {pending_q[0], copy};
      if (pending_q[1]) begin
        acknowledge_q <= 1'b1;
      end else if (!request_synced) begin
        acknowledge_q <= 1'b0;
      end
      busy_q <= request_synced || acknowledge_q;
    end
  end

  assign row_acknowledge = acknowledge_q;
  assign trans_write = pending_q[0] && !write_class_q;
  assign class_write = pending_q[0] && write_class_q;
  assign write_row = write_row_q;
  assign write_data = write_data_q;
  assign busy = busy_q;

endmodule
