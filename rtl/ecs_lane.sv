// ===========================================================================
// ecs_lane.sv      edge residual, saturation and threshold test
// ===========================================================================

module ecs_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Stage 1 inputs, cycle m+1
  input  logic              edge_valid,
  input  logic              edge_pol,
  input  logic [12:0]       edge_meas,
  input  logic [12:0]       edge_prog,
  input  logic              chan_enable,
  input  logic              clearing,
  input  logic              ctx_valid,
  input  logic [12:0]       offset,
  input  logic [13:0]       thresh,

  // Counter events, cycle m+2
  output logic              accept_event,
  output logic              reject_event,

  // Stage 2 outputs, cycle m+3
  output logic              accept_q,
  output logic              pol_q,
  output logic signed [7:0] residual_q
);

  logic                qualify;
  logic                qualified_q;
  logic                stage1_clk;
  logic                stage2_clk;
  logic signed [14:0]  residual;
  logic signed [14:0]  residual_full_q;
  logic                pol_stage1_q;
  logic signed [15:0]  residual_wide;
  logic signed [15:0]  thresh_wide;
  logic                over_high;
  logic                over_low;
  logic                reject;
  logic                saturate;
  logic signed [7:0]   residual_sat;

  // ---------------------------------------------------------------------------
  // Stage 1, residual
  // ---------------------------------------------------------------------------

  assign qualify = edge_valid & chan_enable & ~clearing & ctx_valid;

  assign residual = $signed({2'b00, edge_meas}) - $signed({2'b00, edge_prog}) - 15'($signed(offset));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qualified_q <= 1'b0;
    end else begin
      qualified_q <= qualify;
    end
  end

  // Data registers load only for a qualified edge
  ecs_clock_gate stage1_gate (
    .clk         (clk),
    .enable      (qualify),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_full_q <= '0;
      pol_stage1_q    <= 1'b0;
    end else begin
      residual_full_q <= residual;
      pol_stage1_q    <= edge_pol;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2, threshold and saturation
  // ---------------------------------------------------------------------------

  // Both bounds are tested in parallel instead of forming |r| first
  assign residual_wide = 16'(residual_full_q);
  assign thresh_wide   = $signed({2'b00, thresh});
  assign over_high     = residual_wide > thresh_wide;
  assign over_low      = (residual_wide + thresh_wide) < 16'sd0;
  assign reject        = over_high | over_low;

  assign accept_event = qualified_q & ~reject;
  assign reject_event = qualified_q & reject;

  assign saturate     = (residual_full_q[14:7] != {8{residual_full_q[14]}});
  assign residual_sat = saturate ? {residual_full_q[14], {7{~residual_full_q[14]}}} : residual_full_q[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= accept_event;
    end
  end

  ecs_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (qualified_q),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_q <= '0;
      pol_q      <= 1'b0;
    end else begin
      residual_q <= residual_sat;
      pol_q      <= pol_stage1_q;
    end
  end

endmodule
