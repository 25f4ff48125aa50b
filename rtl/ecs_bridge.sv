// ===========================================================================
// ecs_bridge.sv      toggle handshake between fabric and core clocks
// ===========================================================================

module ecs_bridge (
  // Fabric side
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_load_addr,
  input  logic [15:2] fab_addr,
  input  logic        fab_write,
  input  logic        fab_load_data,
  input  logic [31:0] fab_wdata,
  input  logic        fab_send,
  output logic        fab_core_run,
  output logic        fab_answer,
  output logic        fab_resp_error,
  output logic [31:0] fab_resp_rdata,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  // After a core reset asserts, the stale request toggle is 0 at req_sync's
  // output at the latest after two crossing delays D (each bounded at one
  // core period by the constraints), 4 fabric and 4 core periods:
  // 2D + 4Tf + 4Tc = 6Tc + 4Tf, 126.2 ns at 130 MHz and 120.0 ns at 150 MHz.
  // The stretch keeps the core half clear for at least STRETCH + 1 core
  // periods after the assertion: 192.3 ns and 166.7 ns.
  localparam int STRETCH = 24;

  logic [15:2] addr_hold;
  logic        write_hold;
  logic [31:0] wdata_hold;
  logic        req_toggle;
  logic        pending;
  logic        ack_seen;

  logic [4:0]  stretch_count;
  logic        core_ready;
  logic        fab_run;
  logic        req_seen;
  logic        req_taken;
  logic        clear_half;
  logic        take;
  logic        busy;
  logic        discard;
  logic        ack_toggle;
  logic [31:0] rdata_hold;
  logic        error_hold;

  // ---------------------------------------------------------------------------
  // Fabric half
  // ---------------------------------------------------------------------------

  // Held request, stable from before the toggle until the answer
  always_ff @(posedge fab_clk) begin
    if (fab_load_addr) begin
      addr_hold  <= fab_addr;
      write_hold <= fab_write;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_load_data) begin
      wdata_hold <= fab_wdata;
    end
  end

  // The reset level synchronizer runs through the fabric reset, so the core
  // state is known on the first cycle after it.
  ecs_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) core_run_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (fab_core_run)
  );

  ecs_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // Request toggle, cleared while the core is in reset
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      req_toggle <= 1'b0;
      pending    <= 1'b0;
    end else if (!fab_core_run) begin
      req_toggle <= 1'b0;
      pending    <= 1'b0;
    end else if (fab_send) begin
      req_toggle <= ~req_toggle;
      pending    <= 1'b1;
    end else if (fab_answer) begin
      pending    <= 1'b0;
    end
  end

  assign fab_answer = pending && fab_core_run && (ack_seen == req_toggle);

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_resp_error <= 1'b0;
      fab_resp_rdata <= '0;
    end else if (fab_answer) begin
      fab_resp_error <= error_hold;
      fab_resp_rdata <= rdata_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Core half
  // ---------------------------------------------------------------------------

  // Reset level for the fabric, held low for STRETCH cycles after reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stretch_count <= '0;
      core_ready    <= 1'b0;
    end else if (!core_ready) begin
      stretch_count <= stretch_count + 5'd1;
      core_ready    <= (stretch_count == 5'(STRETCH - 1));
    end
  end

  ecs_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) fab_run_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fab_rst_n),
    .q     (fab_run)
  );

  ecs_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  // Either reset clears this half synchronously
  assign clear_half = !core_ready || !fab_run;
  assign take       = !clear_half && !busy && (req_seen != req_taken);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= take;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_taken <= 1'b0;
    end else if (clear_half) begin
      req_taken <= 1'b0;
    end else if (take) begin
      req_taken <= req_seen;
    end
  end

  // An access still running after a fabric reset completes unacknowledged
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy    <= 1'b0;
      discard <= 1'b0;
    end else if (take) begin
      busy    <= 1'b1;
      discard <= 1'b0;
    end else if (resp_valid) begin
      busy    <= 1'b0;
      discard <= 1'b0;
    end else if (clear_half && busy) begin
      discard <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (clear_half) begin
      ack_toggle <= 1'b0;
    end else if (resp_valid && !discard) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // Request copy, taken when the toggle is seen
  always_ff @(posedge core_clk) begin
    if (take) begin
      req_addr  <= addr_hold;
      req_write <= write_hold;
      req_wdata <= wdata_hold;
    end
  end

  // Answer, stable while the acknowledge is in flight
  always_ff @(posedge core_clk) begin
    if (resp_valid) begin
      rdata_hold <= resp_rdata;
      error_hold <= resp_error;
    end
  end

endmodule
