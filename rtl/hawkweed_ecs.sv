// ===========================================================================
// hawkweed_ecs.sv      edge calibration sequencer top level
// ===========================================================================

module hawkweed_ecs #(
  parameter int LANES      = 8,
  parameter int EDGE_DELAY = 8
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,

  // Channels
  input  logic [63:0]            ch_ctx,
  input  logic [8*LANES-1:0]     ch_edge_valid,
  input  logic [8*LANES-1:0]     ch_edge_pol,
  input  logic [8*LANES*13-1:0]  ch_edge_meas,
  input  logic [8*LANES*13-1:0]  ch_edge_prog,
  output logic [63:0]            ch_trim_rise,
  output logic [63:0]            ch_trim_fall,

  // Vector bus
  input  logic [319:0]           vec_in,
  output logic [319:0]           vec_out,

  // AHB-Lite
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // Test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [23:0]            scan_in,
  output logic [23:0]            scan_out
);

  localparam int CHANNELS = 8;
  localparam int BANKS    = CHANNELS / 2;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // Resets and clearing
  logic                             core_rst_sync_n;
  logic                             fab_rst_sync_n;
  logic                             clear_cmd;
  logic                             clearing;
  logic [8:0]                       clear_index;

  // Channel inputs and pairing
  logic [7:0]                       ctx_q [CHANNELS];
  logic [LANES-1:0]                 edge_valid_q [CHANNELS];
  logic [LANES-1:0]                 edge_pol_q [CHANNELS];
  logic [LANES*13-1:0]              edge_meas_q [CHANNELS];
  logic [LANES*13-1:0]              edge_prog_q [CHANNELS];
  logic                             ctx_valid [CHANNELS];
  logic [7:0]                       rec_ctx [CHANNELS];
  logic [7:0]                       rec_trim_rise [CHANNELS];
  logic [7:0]                       rec_trim_fall [CHANNELS];

  // Lanes and reduction
  logic [LANES-1:0]                 accept_event [CHANNELS];
  logic [LANES-1:0]                 reject_event [CHANNELS];
  logic [LANES-1:0]                 lane_accept [CHANNELS];
  logic [LANES-1:0]                 lane_pol [CHANNELS];
  logic [LANES*8-1:0]               lane_residual [CHANNELS];
  logic                             rise_valid [CHANNELS];
  logic [3:0]                       rise_count [CHANNELS];
  logic [10:0]                      rise_sum [CHANNELS];
  logic                             fall_valid [CHANNELS];
  logic [3:0]                       fall_count [CHANNELS];
  logic [10:0]                      fall_sum [CHANNELS];

  // Queue heads by channel and polarity, so a pair's slice is in bank order
  logic [CHANNELS-1:0][1:0]         head_valid;
  logic [CHANNELS-1:0][1:0][7:0]    head_ctx;
  logic [CHANNELS-1:0][1:0][7:0]    head_trim;
  logic [CHANNELS-1:0][1:0][5:0]    head_count;
  logic [CHANNELS-1:0][1:0][13:0]   head_sum;
  logic [CHANNELS-1:0][1:0]         pop;
  logic [CHANNELS-1:0][1:0]         drop_valid;
  logic [CHANNELS-1:0][1:0][3:0]    drop_count;

  // Banks
  logic                             trim_req_valid [BANKS];
  logic                             trim_req_chan [BANKS];
  logic [7:0]                       trim_req_word [BANKS];
  logic                             trim_req_pol [BANKS];
  logic [7:0]                       trim_req_value [BANKS];
  logic [BANKS-1:0]                 commit_event;
  logic [BANKS-1:0]                 discard_event;
  logic [BANKS-1:0][2:0]            discard_count;
  logic [BANKS-1:0]                 bank_req_valid;
  logic [8:0]                       bank_req_addr;
  logic [BANKS-1:0]                 bank_resp_valid;
  logic [BANKS-1:0][31:0]           bank_resp_data;

  // Grids
  logic [CHANNELS-1:0]              grid_trim_valid;
  logic [CHANNELS-1:0]              starved;
  logic [7:0]                       trim_rise [CHANNELS];
  logic [7:0]                       trim_fall [CHANNELS];
  logic [CHANNELS-1:0]              update_event;
  logic [CHANNELS-1:0]              grid_req_valid;
  logic                             grid_req_write;
  logic [7:0]                       grid_req_addr;
  logic [15:0]                      grid_req_wdata;
  logic [CHANNELS-1:0]              grid_resp_valid;
  logic [CHANNELS-1:0][15:0]        grid_resp_rdata;

  // Channel registers
  logic [CHANNELS-1:0][7:0]         gain;
  logic [13:0]                      thresh [CHANNELS];
  logic [LANES*13-1:0]              offset [CHANNELS];
  logic [CHANNELS-1:0]              chan_enable;
  logic [CHANNELS-1:0]              count_en;

  // Register bus
  logic                             bus_valid;
  logic [CHANNELS-1:0]              bus_select;
  logic                             bus_write;
  logic                             bus_ctrl_write;
  logic [7:2]                       bus_offset;
  logic [31:0]                      bus_wdata;
  logic [CHANNELS-1:0][31:0]        bus_rdata;

  // Bridge
  logic                             fab_load_addr;
  logic [15:2]                      fab_addr;
  logic                             fab_write;
  logic                             fab_load_data;
  logic [31:0]                      fab_wdata;
  logic                             fab_send;
  logic                             fab_core_run;
  logic                             fab_answer;
  logic                             fab_resp_error;
  logic [31:0]                      fab_resp_rdata;
  logic                             req_valid;
  logic                             req_write;
  logic [15:2]                      req_addr;
  logic [31:0]                      req_wdata;
  logic                             resp_valid;
  logic                             resp_error;
  logic [31:0]                      resp_rdata;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  ecs_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  ecs_reset_sync fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fab_rst_sync_n)
  );

  ecs_init init (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .clear_cmd   (clear_cmd),
    .clearing    (clearing),
    .clear_index (clear_index)
  );

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan

    ecs_chan_in #(
      .LANES (LANES)
    ) chan_in (
      .clk          (core_clk),
      .rst_n        (core_rst_sync_n),
      .ctx          (ch_ctx[8*c +: 8]),
      .edge_valid   (ch_edge_valid[LANES*c +: LANES]),
      .edge_pol     (ch_edge_pol[LANES*c +: LANES]),
      .edge_meas    (ch_edge_meas[13*LANES*c +: 13*LANES]),
      .edge_prog    (ch_edge_prog[13*LANES*c +: 13*LANES]),
      .ctx_q        (ctx_q[c]),
      .edge_valid_q (edge_valid_q[c]),
      .edge_pol_q   (edge_pol_q[c]),
      .edge_meas_q  (edge_meas_q[c]),
      .edge_prog_q  (edge_prog_q[c])
    );

    ecs_ctx_delay #(
      .EDGE_DELAY (EDGE_DELAY)
    ) ctx_delay (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .ctx_q         (ctx_q[c]),
      .clearing      (clearing),
      .trim_rise     (trim_rise[c]),
      .trim_fall     (trim_fall[c]),
      .ctx_valid     (ctx_valid[c]),
      .rec_ctx       (rec_ctx[c]),
      .rec_trim_rise (rec_trim_rise[c]),
      .rec_trim_fall (rec_trim_fall[c])
    );

    for (genvar e = 0; e < LANES; e++) begin : g_lane
      ecs_lane lane (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .edge_valid   (edge_valid_q[c][e]),
        .edge_pol     (edge_pol_q[c][e]),
        .edge_meas    (edge_meas_q[c][13*e +: 13]),
        .edge_prog    (edge_prog_q[c][13*e +: 13]),
        .chan_enable  (chan_enable[c]),
        .clearing     (clearing),
        .ctx_valid    (ctx_valid[c]),
        .offset       (offset[c][13*e +: 13]),
        .thresh       (thresh[c]),
        .accept_event (accept_event[c][e]),
        .reject_event (reject_event[c][e]),
        .accept_q     (lane_accept[c][e]),
        .pol_q        (lane_pol[c][e]),
        .residual_q   (lane_residual[c][8*e +: 8])
      );
    end

    ecs_reduce #(
      .LANES (LANES)
    ) reduce (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .accept     (lane_accept[c]),
      .pol        (lane_pol[c]),
      .residual   (lane_residual[c]),
      .rise_valid (rise_valid[c]),
      .rise_count (rise_count[c]),
      .rise_sum   (rise_sum[c]),
      .fall_valid (fall_valid[c]),
      .fall_count (fall_count[c]),
      .fall_sum   (fall_sum[c])
    );

    ecs_merge_queue rise_queue (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .scan_en    (scan_en),
      .clearing   (clearing),
      .count_en   (count_en[c]),
      .rec_valid  (rise_valid[c]),
      .rec_ctx    (rec_ctx[c]),
      .rec_trim   (rec_trim_rise[c]),
      .rec_count  (rise_count[c]),
      .rec_sum    (rise_sum[c]),
      .head_valid (head_valid[c][0]),
      .head_ctx   (head_ctx[c][0]),
      .head_trim  (head_trim[c][0]),
      .head_count (head_count[c][0]),
      .head_sum   (head_sum[c][0]),
      .pop        (pop[c][0]),
      .drop_valid (drop_valid[c][0]),
      .drop_count (drop_count[c][0])
    );

    ecs_merge_queue fall_queue (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .scan_en    (scan_en),
      .clearing   (clearing),
      .count_en   (count_en[c]),
      .rec_valid  (fall_valid[c]),
      .rec_ctx    (rec_ctx[c]),
      .rec_trim   (rec_trim_fall[c]),
      .rec_count  (fall_count[c]),
      .rec_sum    (fall_sum[c]),
      .head_valid (head_valid[c][1]),
      .head_ctx   (head_ctx[c][1]),
      .head_trim  (head_trim[c][1]),
      .head_count (head_count[c][1]),
      .head_sum   (head_sum[c][1]),
      .pop        (pop[c][1]),
      .drop_valid (drop_valid[c][1]),
      .drop_count (drop_count[c][1])
    );

    // Trim requests of the pair's bank, by channel
    assign grid_trim_valid[c] = trim_req_valid[c/2] && (trim_req_chan[c/2] == c[0]);

    ecs_grid grid (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
      .clearing       (clearing),
      .clear_index    (clear_index),
      .ctx_q          (ctx_q[c]),
      .trim_req_valid (grid_trim_valid[c]),
      .trim_req_word  (trim_req_word[c/2]),
      .trim_req_pol   (trim_req_pol[c/2]),
      .trim_req_value (trim_req_value[c/2]),
      .mem_req_valid  (grid_req_valid[c]),
      .mem_req_write  (grid_req_write),
      .mem_req_addr   (grid_req_addr),
      .mem_req_wdata  (grid_req_wdata),
      .mem_resp_valid (grid_resp_valid[c]),
      .mem_resp_rdata (grid_resp_rdata[c]),
      .starved        (starved[c]),
      .trim_rise      (trim_rise[c]),
      .trim_fall      (trim_fall[c]),
      .update_event   (update_event[c])
    );

    assign ch_trim_rise[8*c +: 8] = trim_rise[c];
    assign ch_trim_fall[8*c +: 8] = trim_fall[c];

    ecs_chan_regs #(
      .LANES   (LANES),
      .CHANNEL (c)
    ) regs (
      .clk             (core_clk),
      .rst_n           (core_rst_sync_n),
      .scan_en         (scan_en),
      .bus_valid       (bus_valid),
      .bus_select      (bus_select[c]),
      .bus_write       (bus_write),
      .bus_ctrl_write  (bus_ctrl_write),
      .bus_offset      (bus_offset),
      .bus_wdata       (bus_wdata),
      .bus_rdata       (bus_rdata[c]),
      .accept_event    (accept_event[c]),
      .reject_event    (reject_event[c]),
      .update_event    (update_event[c]),
      .drop_rise_valid (drop_valid[c][0]),
      .drop_rise_count (drop_count[c][0]),
      .drop_fall_valid (drop_valid[c][1]),
      .drop_fall_count (drop_count[c][1]),
      .gain            (gain[c]),
      .thresh          (thresh[c]),
      .offset          (offset[c]),
      .chan_enable     (chan_enable[c]),
      .count_en        (count_en[c])
    );

  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    ecs_bank bank (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
      .clearing       (clearing),
      .clear_index    (clear_index),
      .head_valid     (head_valid[2*k+1:2*k]),
      .head_ctx       (head_ctx[2*k+1:2*k]),
      .head_trim      (head_trim[2*k+1:2*k]),
      .head_count     (head_count[2*k+1:2*k]),
      .head_sum       (head_sum[2*k+1:2*k]),
      .pop            (pop[2*k+1:2*k]),
      .gain0          (gain[2*k]),
      .gain1          (gain[2*k+1]),
      .grid_starved   (starved[2*k+1:2*k]),
      .mem_req_valid  (bank_req_valid[k]),
      .mem_req_addr   (bank_req_addr),
      .mem_resp_valid (bank_resp_valid[k]),
      .mem_resp_data  (bank_resp_data[k]),
      .trim_req_valid (trim_req_valid[k]),
      .trim_req_chan  (trim_req_chan[k]),
      .trim_req_word  (trim_req_word[k]),
      .trim_req_pol   (trim_req_pol[k]),
      .trim_req_value (trim_req_value[k]),
      .commit_event   (commit_event[k]),
      .discard_event  (discard_event[k]),
      .discard_count  (discard_count[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Vector bus
  // ---------------------------------------------------------------------------

  ecs_vec_pipe #(
    .WIDTH (320)
  ) vec_pipe (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .vec_in  (vec_in),
    .vec_out (vec_out)
  );

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  ecs_ahb_slave ahb_slave (
    .clk        (fab_clk),
    .rst_n      (fab_rst_sync_n),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hrdata     (ahb_hrdata),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .load_addr  (fab_load_addr),
    .addr       (fab_addr),
    .write      (fab_write),
    .load_data  (fab_load_data),
    .wdata      (fab_wdata),
    .send       (fab_send),
    .core_run   (fab_core_run),
    .answer     (fab_answer),
    .resp_error (fab_resp_error),
    .resp_rdata (fab_resp_rdata)
  );

  ecs_bridge bridge (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_sync_n),
    .fab_load_addr  (fab_load_addr),
    .fab_addr       (fab_addr),
    .fab_write      (fab_write),
    .fab_load_data  (fab_load_data),
    .fab_wdata      (fab_wdata),
    .fab_send       (fab_send),
    .fab_core_run   (fab_core_run),
    .fab_answer     (fab_answer),
    .fab_resp_error (fab_resp_error),
    .fab_resp_rdata (fab_resp_rdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .resp_valid     (resp_valid),
    .resp_error     (resp_error),
    .resp_rdata     (resp_rdata)
  );

  ecs_reg_master #(
    .LANES (LANES)
  ) reg_master (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .resp_valid      (resp_valid),
    .resp_error      (resp_error),
    .resp_rdata      (resp_rdata),
    .clearing        (clearing),
    .clear_cmd       (clear_cmd),
    .bus_valid       (bus_valid),
    .bus_select      (bus_select),
    .bus_write       (bus_write),
    .bus_ctrl_write  (bus_ctrl_write),
    .bus_offset      (bus_offset),
    .bus_wdata       (bus_wdata),
    .bus_rdata       (bus_rdata),
    .bank_req_valid  (bank_req_valid),
    .bank_req_addr   (bank_req_addr),
    .bank_resp_valid (bank_resp_valid),
    .bank_resp_data  (bank_resp_data),
    .grid_req_valid  (grid_req_valid),
    .grid_req_write  (grid_req_write),
    .grid_req_addr   (grid_req_addr),
    .grid_req_wdata  (grid_req_wdata),
    .grid_resp_valid (grid_resp_valid),
    .grid_resp_rdata (grid_resp_rdata),
    .commit_event    (commit_event),
    .discard_event   (discard_event),
    .discard_count   (discard_count)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
