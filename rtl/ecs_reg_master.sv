// ===========================================================================
// ecs_reg_master.sv      register bus master and global registers
// ===========================================================================

module ecs_reg_master #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Request from the bridge, held until the response
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:2]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         resp_valid,
  output logic         resp_error,
  output logic [31:0]  resp_rdata,

  // Clearing
  input  logic         clearing,
  output logic         clear_cmd,

  // Register bus to the channel blocks
  output logic         bus_valid,
  output logic [7:0]   bus_select,
  output logic         bus_write,
  output logic         bus_ctrl_write,
  output logic [7:2]   bus_offset,
  output logic [31:0]  bus_wdata,
  input  logic [255:0] bus_rdata,

  // Bank reads
  output logic [3:0]   bank_req_valid,
  output logic [8:0]   bank_req_addr,
  input  logic [3:0]   bank_resp_valid,
  input  logic [127:0] bank_resp_data,

  // Grid accesses
  output logic [7:0]   grid_req_valid,
  output logic         grid_req_write,
  output logic [7:0]   grid_req_addr,
  output logic [15:0]  grid_req_wdata,
  input  logic [7:0]   grid_resp_valid,
  input  logic [127:0] grid_resp_rdata,

  // Bank events
  input  logic [3:0]   commit_event,
  input  logic [3:0]   discard_event,
  input  logic [11:0]  discard_count
);

  // ---------------------------------------------------------------------------
  // Global register words
  // ---------------------------------------------------------------------------

  localparam logic [5:0] WORD_CTRL     = 6'h00;
  localparam logic [5:0] WORD_STATUS   = 6'h01;
  localparam logic [5:0] WORD_ID       = 6'h02;
  localparam logic [5:0] WORD_CYCLES   = 6'h03;
  localparam logic [5:0] WORD_COMMITS  = 6'h04;
  localparam logic [5:0] WORD_DISCARD  = 6'h08;

  localparam logic [31:0] ID_VALUE = {16'h4543, 8'h01, 8'(LANES)};

  logic         space_global;
  logic         space_chan;
  logic         space_bank;
  logic         space_grid;
  logic [2:0]   chan_index;
  logic         mem_error;
  logic         is_ctrl;
  logic         reg_stage1;
  logic         reg_stage2;
  logic         error_stage1;
  logic         error_stage2;
  logic         global_read;
  logic         global_write;
  logic [5:0]   word;
  logic [1:0]   bank_word;
  logic         write_cycles;
  logic [3:0]   write_commits;
  logic [3:0]   write_discard;
  logic         ctrl_clk;
  logic         count_en;
  logic [7:0]   chan_enable;
  logic [31:0]  cycles;
  logic [31:0]  commits [4];
  logic [15:0]  discard [4];
  logic [31:0]  global_data;
  logic [31:0]  global_rdata_q;
  logic [31:0]  chan_rdata;
  logic [31:0]  bank_rdata;
  logic [15:0]  grid_rdata;
  logic         bank_done;
  logic         grid_done;

  // ---------------------------------------------------------------------------
  // Address decode, request cycle
  // ---------------------------------------------------------------------------

  assign space_global = (req_addr[15:8] == 8'h00);
  assign space_chan   = (req_addr[15:12] == 4'h0) && (req_addr[11:8] >= 4'd1) && (req_addr[11:8] <= 4'd8);
  assign space_bank   = (req_addr[15:13] == 3'b010);
  assign space_grid   = (req_addr[15:13] == 3'b100);
  assign chan_index   = 3'(req_addr[11:8] - 4'd1);
  assign is_ctrl      = space_global && (req_addr[7:2] == WORD_CTRL);
  assign mem_error    = (space_bank && (req_write || clearing)) || (space_grid && clearing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid      <= 1'b0;
      bus_select     <= '0;
      bus_ctrl_write <= 1'b0;
      reg_stage1     <= 1'b0;
      error_stage1   <= 1'b0;
      bank_req_valid <= '0;
      grid_req_valid <= '0;
    end else begin
      bus_valid      <= req_valid && (space_chan || (is_ctrl && req_write));
      bus_select     <= (req_valid && space_chan) ? (8'd1 << chan_index) : 8'd0;
      bus_ctrl_write <= req_valid && is_ctrl && req_write;
      reg_stage1     <= req_valid && !((space_bank || space_grid) && !mem_error);
      error_stage1   <= req_valid && mem_error;
      bank_req_valid <= (req_valid && space_bank && !mem_error) ? (4'd1 << req_addr[12:11]) : 4'd0;
      grid_req_valid <= (req_valid && space_grid && !mem_error) ? (8'd1 << req_addr[12:10]) : 8'd0;
    end
  end

  // Address and data stay in the bridge's registers until the response
  assign bus_write      = req_write;
  assign bus_offset     = req_addr[7:2];
  assign bus_wdata      = req_wdata;
  assign bank_req_addr  = req_addr[10:2];
  assign grid_req_write = req_write;
  assign grid_req_addr  = req_addr[9:2];
  assign grid_req_wdata = req_wdata[15:0];

  // ---------------------------------------------------------------------------
  // Global registers, bus cycle
  // ---------------------------------------------------------------------------

  assign word         = req_addr[7:2];
  assign bank_word    = req_addr[3:2];
  assign global_read  = reg_stage1 && space_global && !req_write;
  assign global_write = reg_stage1 && space_global && req_write;
  assign write_cycles = global_write && (word == WORD_CYCLES);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_commits[k] = global_write && (word == (WORD_COMMITS | 6'(k)));
      write_discard[k] = global_write && (word == (WORD_DISCARD | 6'(k)));
    end
  end

  // CTRL, CLEAR is a command and is not stored. The gate is also open during
  // reset, so the reset value is loaded even when the reset net never toggles.
  ecs_clock_gate ctrl_gate (
    .clk         (clk),
    .enable      (bus_ctrl_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_en    <= 1'b1;
      chan_enable <= 8'hFF;
    end else begin
      count_en    <= req_wdata[1];
      chan_enable <= req_wdata[15:8];
    end
  end

  assign clear_cmd = bus_ctrl_write && req_wdata[0];

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // A write clears a counter and wins over a count in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (write_cycles) begin
      cycles <= '0;
    end else if (count_en) begin
      cycles <= cycles + 32'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        commits[k] <= '0;
      end else if (write_commits[k]) begin
        commits[k] <= '0;
      end else if (count_en && commit_event[k]) begin
        commits[k] <= commits[k] + 32'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        discard[k] <= '0;
      end else if (write_discard[k]) begin
        discard[k] <= '0;
      end else if (count_en && discard_event[k]) begin
        discard[k] <= discard[k] + 16'(discard_count[3*k +: 3]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Global read data
  // ---------------------------------------------------------------------------

  always_comb begin
    case (word)
      WORD_CTRL:              global_data = {16'd0, chan_enable, 6'd0, count_en, 1'b0};
      WORD_STATUS:            global_data = {31'd0, clearing};
      WORD_ID:                global_data = ID_VALUE;
      WORD_CYCLES:            global_data = cycles;
      WORD_COMMITS,
      WORD_COMMITS | 6'd1,
      WORD_COMMITS | 6'd2,
      WORD_COMMITS | 6'd3:    global_data = commits[bank_word];
      WORD_DISCARD,
      WORD_DISCARD | 6'd1,
      WORD_DISCARD | 6'd2,
      WORD_DISCARD | 6'd3:    global_data = {16'd0, discard[bank_word]};
      default:                global_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      global_rdata_q <= '0;
      reg_stage2     <= 1'b0;
      error_stage2   <= 1'b0;
    end else begin
      global_rdata_q <= global_read ? global_data : 32'd0;
      reg_stage2     <= reg_stage1;
      error_stage2   <= error_stage1;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  always_comb begin
    chan_rdata = '0;
    bank_rdata = '0;
    grid_rdata = '0;
    for (int c = 0; c < 8; c++) begin
      chan_rdata = chan_rdata | bus_rdata[32*c +: 32];
      grid_rdata = grid_rdata | (grid_resp_valid[c] ? grid_resp_rdata[16*c +: 16] : 16'd0);
    end
    for (int k = 0; k < 4; k++) begin
      bank_rdata = bank_rdata | (bank_resp_valid[k] ? bank_resp_data[32*k +: 32] : 32'd0);
    end
  end

  assign bank_done = |bank_resp_valid;
  assign grid_done = |grid_resp_valid;

  assign resp_valid = reg_stage2 || bank_done || grid_done;
  assign resp_error = reg_stage2 && error_stage2;

  always_comb begin
    if (reg_stage2) begin
      resp_rdata = global_rdata_q | chan_rdata;
    end else if (bank_done) begin
      resp_rdata = bank_rdata;
    end else begin
      resp_rdata = {16'd0, grid_rdata};
    end
  end

endmodule
