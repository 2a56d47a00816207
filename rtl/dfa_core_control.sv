module dfa_core_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_enable,
  input  logic [6:0]  ring_guess,
  input  logic [3:0]  cluster_busy,

  input  logic        engine_idle,
  input  logic        judged,
  input  logic        judged_error,
  input  logic        discard,

  output logic        enable,
  output logic [6:0]  guess,
  output logic        stopped,
  output logic [15:0] packets,
  output logic [15:0] errors
);

  logic enable_sync;

  dfa_sync u_enable_sync (
    .clk(clk),
    .d(ring_enable),
    .q(enable_sync)
  );

  // busy is assumed for five cycles after reset, until the clusters, which
  // leave reset later than this logic, show their own handshake state
  logic [3:0] busy;
  logic [4:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 4'hf;
      settle <= 5'd0;
    end else begin
      busy <= cluster_busy;
      settle <= {settle[3:0], 1'b1};
    end
  end

  // enable
  logic enable_rise;

  assign enable_rise = enable_sync && !enable && busy == 4'd0 && settle[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_sync && (enable || enable_rise);
    end
  end

  // guess is written only while stopped, so it is stable when copied
  always_ff @(posedge clk) begin
    if (enable_rise) begin
      guess <= ring_guess;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= 1'b1;
    end else begin
      stopped <= !enable && !enable_rise && engine_idle;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packets <= 16'd0;
      errors <= 16'd0;
    end else begin
      packets <= packets + {15'd0, judged};
      errors <= errors + {15'd0, judged_error} + {15'd0, discard};
    end
  end

endmodule
