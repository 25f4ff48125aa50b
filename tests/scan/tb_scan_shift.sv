// ===========================================================================
// tb_scan_shift.sv      shift test of the stitched scan chains
// ===========================================================================

`timescale 1ns/1ps

module tb_scan_shift;

  localparam int      CHAINS      = 24;
  localparam int      CHAIN_LIMIT = 1000;
  localparam realtime HALF_PERIOD = 20ns;
  localparam int      SHOWN       = 8;

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  logic              core_clk   = 1'b0;
  logic              fab_clk    = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              fab_rst_n  = 1'b1;
  logic              scan_en    = 1'b1;
  logic              scan_mode  = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  wire  [63:0]  ch_trim_rise;
  wire  [63:0]  ch_trim_fall;
  wire  [319:0] vec_out;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  hawkweed_ecs dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ch_ctx        (64'd0),
    .ch_edge_valid (64'd0),
    .ch_edge_pol   (64'd0),
    .ch_edge_meas  (832'd0),
    .ch_edge_prog  (832'd0),
    .ch_trim_rise  (ch_trim_rise),
    .ch_trim_fall  (ch_trim_fall),
    .vec_in        (320'd0),
    .vec_out       (vec_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at 25 MHz, in phase
  always #(HALF_PERIOD) begin
    core_clk = ~core_clk;
    fab_clk  = ~fab_clk;
  end

  // -------------------------------------------------------------------------
  // Chain table
  // -------------------------------------------------------------------------

  int flops  [CHAINS];
  bit invert [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int    handle;
    int    chain, count, parity;
    bit    given [CHAINS];

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot read %s", path);
    while ($fscanf(handle, "%d %d %d\n", chain, count, parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || given[chain]) $fatal(1, "chain %0d given twice or out of range", chain);
      if (count < 1 || count > CHAIN_LIMIT) $fatal(1, "chain %0d has %0d flops", chain, count);
      given[chain]  = 1'b1;
      flops[chain]  = count;
      invert[chain] = parity[0];
    end
    $fclose(handle);
    foreach (given[chain]) if (!given[chain]) $fatal(1, "chain %0d missing from %s", chain, path);
    longest = 0;
    foreach (flops[chain]) if (flops[chain] > longest) longest = flops[chain];
  endtask

  // -------------------------------------------------------------------------
  // Patterns
  // -------------------------------------------------------------------------

  // Each chain gets its own xorshift sequence, so that crossed or shortened
  // chains show up as well as broken ones.
  logic [31:0] state  [CHAINS];
  bit          driven [CHAINS][2*CHAIN_LIMIT];

  function automatic bit next_bit(int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------

  int checked    [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int shifts, expected_bits, errors;
    logic expected;

    read_chains();
    foreach (state[chain]) state[chain] = 32'h9e37_79b9 * (chain + 1) ^ 32'h5bd1_e995;
    shifts = 2 * longest;

    // Drive on the falling edge, then the rising edge shifts and the next
    // falling edge reads the chain outputs.
    for (int cycle = 0; cycle < shifts; cycle++) begin
      foreach (scan_in[chain]) begin
        driven[chain][cycle] = next_bit(chain);
        scan_in[chain]       = driven[chain][cycle];
      end
      @(posedge core_clk);
      @(negedge core_clk);
      foreach (scan_out[chain]) begin
        if (cycle < flops[chain] - 1) continue;
        expected = driven[chain][cycle - flops[chain] + 1] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < SHOWN)
            $display("chain %0d shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
    end

    // Summary
    errors = 0;
    expected_bits = 0;
    $display("chain  flops  checked  mismatches");
    foreach (flops[chain]) begin
      $display("%5d  %5d  %7d  %10d", chain, flops[chain], checked[chain], mismatches[chain]);
      errors        += mismatches[chain];
      expected_bits += shifts - flops[chain] + 1;
    end
    if (errors == 0 && expected_bits == checked.sum()) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d of %0d scan_out bits differ", errors, checked.sum());
    end
    $finish;
  end

endmodule
