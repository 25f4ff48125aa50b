// ===========================================================================
// tb_xcheck.sv         unknown control outputs after reset
// ===========================================================================

`timescale 1ns/1ps

module tb_xcheck;

  logic          core_clk = 1'b0;
  logic          fab_clk  = 1'b0;
  logic          core_rst_n;
  logic          fab_rst_n;
  logic [63:0]   ch_ctx;
  logic [63:0]   ch_edge_valid;
  logic [63:0]   ch_edge_pol;
  logic [831:0]  ch_edge_meas;
  logic [831:0]  ch_edge_prog;
  logic [63:0]   ch_trim_rise;
  logic [63:0]   ch_trim_fall;
  logic [319:0]  vec_in;
  logic [319:0]  vec_out;
  logic          ahb_hsel;
  logic [15:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [23:0]   scan_in;
  logic [23:0]   scan_out;
  int            failures = 0;

  always #3.846 core_clk = ~core_clk;
  always #10.0  fab_clk  = ~fab_clk;

  hawkweed_ecs dut (.*, .scan_en(1'b0), .scan_mode(1'b0));

  // Control outputs must be known once each reset has acted
  task automatic expect_known(input string where);
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      $display("XCHECK FAIL %s: AHB response unknown (%b %b)", where, ahb_hreadyout, ahb_hresp);
      failures++;
    end
    if ($isunknown({ch_trim_rise, ch_trim_fall})) begin
      $display("XCHECK FAIL %s: trims unknown", where);
      failures++;
    end
    if ($isunknown(vec_out)) begin
      $display("XCHECK FAIL %s: vector bus unknown", where);
      failures++;
    end
    if ($isunknown(scan_out)) begin
      $display("XCHECK FAIL %s: scan outputs unknown", where);
      failures++;
    end
  endtask

  initial begin
    // Data inputs stay unknown throughout
    ch_ctx        = 'x;
    ch_edge_valid = 'x;
    ch_edge_pol   = 'x;
    ch_edge_meas  = 'x;
    ch_edge_prog  = 'x;
    vec_in        = '0;
    ahb_haddr     = 'x;
    ahb_hwrite    = 'x;
    ahb_hsize     = 'x;
    ahb_hburst    = 'x;
    ahb_hprot     = 'x;
    ahb_hwdata    = 'x;
    ahb_hsel      = 1'b0;
    ahb_htrans    = 2'b00;
    ahb_hready    = 1'b1;
    scan_in       = 'x;
    core_rst_n    = 1'b0;
    fab_rst_n     = 1'b0;

    // In reset
    repeat (4) @(posedge fab_clk);
    #1;
    expect_known("in reset");

    // Out of reset, clearing
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    repeat (20) @(posedge core_clk);
    #1;
    expect_known("while clearing");

    // After the clear, with a known context
    ch_ctx = '0;
    repeat (600) @(posedge core_clk);
    #1;
    expect_known("after clearing");

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown outputs", failures);
    end
    $finish;
  end

endmodule
