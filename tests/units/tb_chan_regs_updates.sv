// ===========================================================================
// tb_chan_regs_updates.sv      channel UPDATES counter read past 2^21
// ===========================================================================

`timescale 1ns/1ps

module tb_chan_regs_updates;

  localparam int          LANES        = 8;
  localparam logic [7:2]  WORD_UPDATES = 6'h02;
  localparam int unsigned CROSSING     = 32'd1 << 21;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 bus_valid;
  logic                 bus_select;
  logic                 bus_write;
  logic [7:2]           bus_offset;
  logic [31:0]          bus_wdata;
  logic [31:0]          bus_rdata;
  logic                 update_event;
  logic [7:0]           gain;
  logic [13:0]          thresh;
  logic [LANES*13-1:0]  offset;
  logic                 chan_enable;
  logic                 count_en;
  int unsigned          expected = 0;
  int unsigned          counted  = 0;
  int                   failures = 0;

  always #3.846 clk = ~clk;

  ecs_chan_regs #(
    .LANES   (LANES),
    .CHANNEL (1)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .bus_valid       (bus_valid),
    .bus_select      (bus_select),
    .bus_write       (bus_write),
    .bus_ctrl_write  (1'b0),
    .bus_offset      (bus_offset),
    .bus_wdata       (bus_wdata),
    .bus_rdata       (bus_rdata),
    .accept_event    ('0),
    .reject_event    ('0),
    .update_event    (update_event),
    .drop_rise_valid (1'b0),
    .drop_rise_count (4'd0),
    .drop_fall_valid (1'b0),
    .drop_fall_count (4'd0),
    .gain            (gain),
    .thresh          (thresh),
    .offset          (offset),
    .chan_enable     (chan_enable),
    .count_en        (count_en)
  );

  // ---------------------------------------------------------------------------
  // Stimulus tasks
  // ---------------------------------------------------------------------------

  // Inputs change on the falling edge, so the clock gates' latches and the
  // counter see them settled at the next rising edge.
  task automatic count_updates(input int unsigned cycles);
    update_event = 1'b1;
    repeat (cycles) @(negedge clk);
    update_event = 1'b0;
    expected += cycles;
    counted  += cycles;
  endtask

  task automatic idle(input int unsigned cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Bus cycle as the register master drives it: select and valid for one
  // cycle, offset held into the next, read data registered at its end.
  task automatic bus_access(input logic write, input logic [31:0] data,
                            output logic [31:0] rdata);
    bus_valid  = 1'b1;
    bus_select = 1'b1;
    bus_write  = write;
    bus_offset = WORD_UPDATES;
    bus_wdata  = data;
    @(negedge clk);
    bus_valid  = 1'b0;
    bus_select = 1'b0;
    rdata      = bus_rdata;
    @(negedge clk);
    bus_write  = 1'b0;
    bus_offset = '0;
    bus_wdata  = '0;
  endtask

  task automatic write_updates();
    logic [31:0] unused;
    bus_access(1'b1, 32'hFFFF_FFFF, unused);
    expected = 0;
  endtask

  task automatic check_updates(input string where);
    logic [31:0] rdata;
    bus_access(1'b0, '0, rdata);
    if (rdata !== expected) begin
      $error("%s: UPDATES read %h, expected %h (bits differ %h)",
             where, rdata, expected, rdata ^ expected);
      failures++;
    end else begin
      $display("%s: UPDATES %h", where, rdata);
    end
    if (bus_rdata !== '0) begin
      $error("%s: read data %h not zero after the read", where, bus_rdata);
      failures++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #25ms;
    $error("watchdog: no verdict after 25 ms");
    $display("UNIT FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    rst_n        = 1'b0;
    bus_valid    = 1'b0;
    bus_select   = 1'b0;
    bus_write    = 1'b0;
    bus_offset   = '0;
    bus_wdata    = '0;
    update_event = 1'b0;

    // Reset
    idle(4);
    rst_n = 1'b1;
    idle(2);
    if (count_en !== 1'b1) begin
      $error("COUNT_EN copy is %b after reset", count_en);
      failures++;
    end
    check_updates("after reset");

    // Clear by write
    count_updates(3);
    check_updates("before clear");
    write_updates();
    check_updates("after clear");

    // Counting in bursts with idle gaps
    counted = 0;
    count_updates(1000);
    idle(7);
    check_updates("first burst");
    count_updates(CROSSING / 2 - 1000);
    idle(13);
    check_updates("half way");
    count_updates(CROSSING / 2 - 1 - 999);
    idle(29);
    count_updates(999);
    idle(3);
    check_updates("one below 2^21");

    // Crossing bit 21
    count_updates(1);
    idle(5);
    check_updates("at 2^21");
    count_updates(2);
    idle(1);
    count_updates(3);
    idle(11);
    check_updates("2^21 + 5");

    if (counted != CROSSING + 5) begin
      $error("counted %0d update cycles, planned %0d", counted, CROSSING + 5);
      failures++;
    end

    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
