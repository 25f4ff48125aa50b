// ===========================================================================
// mutant94_miter.sv      grid AHB wait counter against its mutant
// ===========================================================================

module mutant94_miter (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        clear_cmd,
  input  logic [7:0]  ctx_q,
  input  logic        trim_req_valid,
  input  logic [7:0]  trim_req_word,
  input  logic        trim_req_pol,
  input  logic [7:0]  trim_req_value,
  input  logic        mem_req_valid,
  input  logic        mem_req_write,
  input  logic [7:0]  mem_req_addr,
  input  logic [15:0] mem_req_wdata
);

  logic       rst_n;
  logic       clearing;
  logic [8:0] clear_index;

  ecs_reset_sync reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  ecs_init init (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .clear_cmd   (clear_cmd),
    .clearing    (clearing),
    .clear_index (clear_index)
  );

  logic resp_valid [2];
  logic starved    [2];
  logic update     [2];

  ecs_grid original (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .clearing       (clearing),
    .clear_index    (clear_index),
    .ctx_q          (ctx_q),
    .trim_req_valid (trim_req_valid),
    .trim_req_word  (trim_req_word),
    .trim_req_pol   (trim_req_pol),
    .trim_req_value (trim_req_value),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_wdata  (mem_req_wdata),
    .mem_resp_valid (resp_valid[0]),
    .mem_resp_rdata (),
    .starved        (starved[0]),
    .trim_rise      (),
    .trim_fall      (),
    .update_event   (update[0])
  );

  ecs_grid_mutant #(
    .WAIT_RESET (1'b0)
  ) mutant (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .clearing       (clearing),
    .clear_index    (clear_index),
    .ctx_q          (ctx_q),
    .trim_req_valid (trim_req_valid),
    .trim_req_word  (trim_req_word),
    .trim_req_pol   (trim_req_pol),
    .trim_req_value (trim_req_value),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_addr   (mem_req_addr),
    .mem_req_wdata  (mem_req_wdata),
    .mem_resp_valid (resp_valid[1]),
    .mem_resp_rdata (),
    .starved        (starved[1]),
    .trim_rise      (),
    .trim_fall      (),
    .update_event   (update[1])
  );

  // Power-up holds the reset until the first edge
  logic powered_up = 1'b0;

  always_ff @(posedge core_clk) begin
    powered_up <= 1'b1;
  end

  // The original clears its counter at once on reset, the mutant at the
  // next edge, so the two are compared while the core is out of reset.
  always_comb begin
    if (!powered_up) assume (!core_rst_n);
    assert (resp_valid[1] == resp_valid[0]);
    assert (update[1] == update[0]);
    if (rst_n) assert (starved[1] == starved[0]);
  end

endmodule
