// ===========================================================================
// ecs_sram_bank.sv      bank macro wrapper, 512 x 32
// ===========================================================================

module ecs_sram_bank (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,

  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data
);

  // ---------------------------------------------------------------------------
  // Macro, port A reads and port B writes
  // ---------------------------------------------------------------------------

  // verilator lint_off PINCONNECTEMPTY
  RM_IHPSG13_2P_512x32_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );
  // verilator lint_on PINCONNECTEMPTY

  // ---------------------------------------------------------------------------
  // Collision check
  // ---------------------------------------------------------------------------

  // The macro has no collision handling and its model returns the old word
  // where silicon is undefined, so this check is the only guard.
  always_ff @(posedge clk) begin
    if (read_enable && write_enable) begin
      assert (read_addr != write_addr)
        else $error("ecs_sram_bank: port A read and port B write of word %0d on one edge", read_addr);
    end
  end

endmodule
