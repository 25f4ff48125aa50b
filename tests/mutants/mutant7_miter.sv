// ===========================================================================
// mutant7_miter.sv      fall trim delay line against its mutant
// ===========================================================================

module mutant7_miter (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         clearing,
  input  logic [7:0]   ctx_q,
  input  logic [7:0]   trim_rise,
  input  logic [7:0]   trim_fall,
  input  logic [7:0]   edge_valid,
  input  logic [7:0]   edge_pol,
  input  logic [103:0] edge_meas,
  input  logic [103:0] edge_prog,
  input  logic         chan_enable,
  input  logic [103:0] offset,
  input  logic [13:0]  thresh,
  input  logic         count_en,
  input  logic         pop
);

  logic       rst_n;
  logic [4:0] since_reset;

  ecs_reset_sync reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // A clear runs for 512 cycles from the first cycle out of reset. The
  // proof takes only its first 16 cycles, so the clear counter stays out.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= 5'd0;
    end else if (!since_reset[4]) begin
      since_reset <= since_reset + 5'd1;
    end
  end

  // Delay lines
  logic       ctx_valid, mutant_ctx_valid;
  logic [7:0] rec_ctx, mutant_rec_ctx;
  logic [7:0] rec_trim_rise, mutant_rec_trim_rise;
  logic [7:0] rec_trim_fall, mutant_rec_trim_fall;

  ecs_ctx_delay original (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .ctx_q         (ctx_q),
    .clearing      (clearing),
    .trim_rise     (trim_rise),
    .trim_fall     (trim_fall),
    .ctx_valid     (ctx_valid),
    .rec_ctx       (rec_ctx),
    .rec_trim_rise (rec_trim_rise),
    .rec_trim_fall (rec_trim_fall)
  );

  ecs_ctx_delay_mutant #(
    .FALL_RESET (1'b0)
  ) mutant (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .ctx_q         (ctx_q),
    .clearing      (clearing),
    .trim_rise     (trim_rise),
    .trim_fall     (trim_fall),
    .ctx_valid     (mutant_ctx_valid),
    .rec_ctx       (mutant_rec_ctx),
    .rec_trim_rise (mutant_rec_trim_rise),
    .rec_trim_fall (mutant_rec_trim_fall)
  );

  // Lanes and reduction, shared
  logic [7:0]  lane_accept;
  logic [7:0]  lane_pol;
  logic [63:0] lane_residual;

  for (genvar e = 0; e < 8; e++) begin : g_lane
    ecs_lane lane (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .edge_valid   (edge_valid[e]),
      .edge_pol     (edge_pol[e]),
      .edge_meas    (edge_meas[13*e +: 13]),
      .edge_prog    (edge_prog[13*e +: 13]),
      .chan_enable  (chan_enable),
      .clearing     (clearing),
      .ctx_valid    (ctx_valid),
      .offset       (offset[13*e +: 13]),
      .thresh       (thresh),
      .accept_event (),
      .reject_event (),
      .accept_q     (lane_accept[e]),
      .pol_q        (lane_pol[e]),
      .residual_q   (lane_residual[8*e +: 8])
    );
  end

  logic        fall_valid;
  logic [3:0]  fall_count;
  logic [10:0] fall_sum;

  ecs_reduce #(
    .LANES (8)
  ) reduce (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .accept     (lane_accept),
    .pol        (lane_pol),
    .residual   (lane_residual),
    .rise_valid (),
    .rise_count (),
    .rise_sum   (),
    .fall_valid (fall_valid),
    .fall_count (fall_count),
    .fall_sum   (fall_sum)
  );

  // Fall queues, one for each line
  logic        head_valid [2];
  logic [7:0]  head_ctx   [2];
  logic [7:0]  head_trim  [2];
  logic [5:0]  head_count [2];
  logic [13:0] head_sum   [2];
  logic        drop_valid [2];
  logic [3:0]  drop_count [2];

  for (genvar q = 0; q < 2; q++) begin : g_queue
    ecs_merge_queue fall_queue (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .clearing   (clearing),
      .count_en   (count_en),
      .rec_valid  (fall_valid),
      .rec_ctx    (rec_ctx),
      .rec_trim   (q == 0 ? rec_trim_fall : mutant_rec_trim_fall),
      .rec_count  (fall_count),
      .rec_sum    (fall_sum),
      .head_valid (head_valid[q]),
      .head_ctx   (head_ctx[q]),
      .head_trim  (head_trim[q]),
      .head_count (head_count[q]),
      .head_sum   (head_sum[q]),
      .pop        (pop),
      .drop_valid (drop_valid[q]),
      .drop_count (drop_count[q])
    );
  end

  // Power-up holds the reset until the first edge
  logic powered_up = 1'b0;

  always_ff @(posedge core_clk) begin
    powered_up <= 1'b1;
  end

  always_comb begin
    if (!powered_up) assume (!core_rst_n);
    if (!since_reset[4]) assume (clearing);
    assert (mutant_ctx_valid == ctx_valid);
    assert (mutant_rec_ctx == rec_ctx);
    assert (mutant_rec_trim_rise == rec_trim_rise);
    assert (head_valid[1] == head_valid[0]);
    assert (head_ctx[1] == head_ctx[0]);
    assert (head_trim[1] == head_trim[0]);
    assert (head_count[1] == head_count[0]);
    assert (head_sum[1] == head_sum[0]);
    assert (drop_valid[1] == drop_valid[0]);
    assert (drop_count[1] == drop_count[0]);
  end

endmodule
