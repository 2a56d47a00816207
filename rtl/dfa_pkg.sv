package dfa_pkg;

  localparam int STATE_W = 7;
  localparam int CLASS_W = 5;
  localparam int LANE_W = 3;
  localparam int WORD_W = 5;
  localparam int LENGTH_W = 9;
  localparam int PACKET_LENGTH_W = 13;
  localparam int MAX_PACKET_BYTES = 4096;
  localparam int CLUSTERS = 4;

  // lanes per cluster, 3 to 6
  // Both levels take their default from here, so that the clusters always match the top: the cluster is hardened
  // and read as a Liberty cell at the top, which can carry no parameter.
  localparam int CLUSTER_LANES = 4;

  // report kinds
  localparam logic [1:0] REPORT_FIRST = 2'd0;
  localparam logic [1:0] REPORT_CONVERGED = 2'd1;
  localparam logic [1:0] REPORT_NEW_FINAL = 2'd2;

  // ring frame ops
  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_TRANS_ROW = 4'd3;
  localparam logic [3:0] OP_CLASS_ROW = 4'd4;

  localparam int HDR_REFUSED = 11;
  localparam int HDR_DROPPED = 10;

endpackage
