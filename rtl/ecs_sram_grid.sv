// ===========================================================================
// ecs_sram_grid.sv      grid macro wrapper, 256 x 16
// ===========================================================================

module ecs_sram_grid (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [15:0] read_data,

  input  logic        port_enable,
  input  logic        port_write,
  input  logic [7:0]  port_addr,
  input  logic [15:0] port_wdata,
  input  logic [1:0]  port_byte_mask,
  output logic [15:0] port_rdata,
  input  logic        substitute
);

  logic [15:0] bit_mask;

  assign bit_mask = {{8{port_byte_mask[1]}}, {8{port_byte_mask[0]}}};

  // ---------------------------------------------------------------------------
  // Macro, port A pin lookup and port B writes and AHB reads
  // ---------------------------------------------------------------------------

  RM_IHPSG13_2P_256x16_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       (16'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (16'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (port_enable),
    .B_WEN       (port_write),
    .B_REN       (~port_write),
    .B_ADDR      (port_addr),
    .B_DIN       (port_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (port_rdata),
    .B_BM        (bit_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // ---------------------------------------------------------------------------
  // Collision check
  // ---------------------------------------------------------------------------

  // A write to the word that port A reads on the same edge is allowed only
  // when the trim register substitutes the written bytes, because the read
  // data is undefined in silicon and the model returns the old word.
  always_ff @(posedge clk) begin
    if (read_enable && port_enable && port_write && read_addr == port_addr) begin
      assert (substitute)
        else $error("ecs_sram_grid: port B write of word %0d meets a port A read without substitution", port_addr);
    end
  end

endmodule
