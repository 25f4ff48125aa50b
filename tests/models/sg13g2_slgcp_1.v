// ===========================================================================
// sg13g2_slgcp_1.v      behavioural clock gate for simulation and lint
// ===========================================================================

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latch;

  // Enable latch, transparent while CLK is low
  // verilator lint_off LATCH
  always @* begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latch;

endmodule
