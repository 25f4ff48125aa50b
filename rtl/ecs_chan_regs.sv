// ===========================================================================
// ecs_chan_regs.sv      channel configuration registers and counters
// ===========================================================================

module ecs_chan_regs #(
  parameter int LANES   = 8,
  parameter int CHANNEL = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Register bus
  input  logic                bus_valid,
  input  logic                bus_select,
  input  logic                bus_write,
  input  logic                bus_ctrl_write,
  input  logic [7:2]          bus_offset,
  input  logic [31:0]         bus_wdata,
  output logic [31:0]         bus_rdata,

  // Events
  input  logic [LANES-1:0]    accept_event,
  input  logic [LANES-1:0]    reject_event,
  input  logic                update_event,
  input  logic                drop_rise_valid,
  input  logic [3:0]          drop_rise_count,
  input  logic                drop_fall_valid,
  input  logic [3:0]          drop_fall_count,

  // Configuration
  output logic [7:0]          gain,
  output logic [13:0]         thresh,
  output logic [LANES*13-1:0] offset,
  output logic                chan_enable,
  output logic                count_en
);

  // ---------------------------------------------------------------------------
  // Word offsets
  // ---------------------------------------------------------------------------

  localparam logic [5:0] WORD_GAIN      = 6'h00;
  localparam logic [5:0] WORD_THRESH    = 6'h01;
  localparam logic [5:0] WORD_UPDATES   = 6'h02;
  localparam logic [5:0] WORD_DROP_RISE = 6'h03;
  localparam logic [5:0] WORD_DROP_FALL = 6'h04;
  localparam logic [5:0] WORD_OFFSET    = 6'h08;
  localparam logic [5:0] WORD_ACCEPT    = 6'h10;
  localparam logic [5:0] WORD_REJECT    = 6'h18;

  logic                    access;
  logic                    write;
  logic                    write_gain;
  logic                    write_thresh;
  logic                    write_updates;
  logic                    write_drop_rise;
  logic                    write_drop_fall;
  logic [LANES-1:0]        write_offset;
  logic [LANES-1:0]        write_accept;
  logic [LANES-1:0]        write_reject;
  logic [2:0]              lane_group;
  logic [2:0]              lane;
  logic                    lane_exists;
  logic                    gain_clk;
  logic                    thresh_clk;
  logic [LANES-1:0]        offset_clk;
  logic [31:0]             updates;
  logic [15:0]             drop_rise;
  logic [15:0]             drop_fall;
  logic [15:0]             accept_count [LANES];
  logic [15:0]             reject_count [LANES];
  logic [31:0]             read_data;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  assign access      = bus_valid & bus_select;
  assign write       = access & bus_write;
  assign lane_group  = bus_offset[7:5];
  assign lane        = bus_offset[4:2];
  assign lane_exists = (32'(lane) < LANES);

  assign write_gain      = write & (bus_offset == WORD_GAIN);
  assign write_thresh    = write & (bus_offset == WORD_THRESH);
  assign write_updates   = write & (bus_offset == WORD_UPDATES);
  assign write_drop_rise = write & (bus_offset == WORD_DROP_RISE);
  assign write_drop_fall = write & (bus_offset == WORD_DROP_FALL);

  always_comb begin
    for (int e = 0; e < LANES; e++) begin
      write_offset[e] = write & (bus_offset == (WORD_OFFSET | 6'(e)));
      write_accept[e] = write & (bus_offset == (WORD_ACCEPT | 6'(e)));
      write_reject[e] = write & (bus_offset == (WORD_REJECT | 6'(e)));
    end
  end

  // ---------------------------------------------------------------------------
  // Copy of CTRL
  // ---------------------------------------------------------------------------

  // Every channel keeps its own copy of COUNT_EN and its enable bit, written
  // on the same edge as CTRL itself, so no counter waits for a wire across
  // the die and every counter sees the same window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_en    <= 1'b1;
      chan_enable <= 1'b1;
    end else if (bus_valid && bus_ctrl_write) begin
      count_en    <= bus_wdata[1];
      chan_enable <= bus_wdata[8+CHANNEL];
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  // Each gate is also open during reset, so the reset value is loaded even
  // when the reset net never toggles, as in a simulation that starts with it
  // asserted.
  ecs_clock_gate gain_gate (
    .clk         (clk),
    .enable      (write_gain || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 8'h40;
    end else begin
      gain <= bus_wdata[7:0];
    end
  end

  ecs_clock_gate thresh_gate (
    .clk         (clk),
    .enable      (write_thresh || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (thresh_clk)
  );

  always_ff @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh <= 14'h3FFF;
    end else begin
      thresh <= bus_wdata[13:0];
    end
  end

  for (genvar e = 0; e < LANES; e++) begin : g_offset
    logic [12:0] value;

    ecs_clock_gate offset_gate (
      .clk         (clk),
      .enable      (write_offset[e] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (offset_clk[e])
    );

    always_ff @(posedge offset_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= bus_wdata[12:0];
      end
    end

    assign offset[13*e +: 13] = value;
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // A write clears a counter and wins over a count in the same cycle. Drop
  // events come from the queues already qualified by COUNT_EN.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updates <= '0;
    end else if (write_updates) begin
      updates <= '0;
    end else if (count_en && update_event) begin
      updates <= updates + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_rise <= '0;
    end else if (write_drop_rise) begin
      drop_rise <= '0;
    end else if (drop_rise_valid) begin
      drop_rise <= drop_rise + 16'(drop_rise_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_fall <= '0;
    end else if (write_drop_fall) begin
      drop_fall <= '0;
    end else if (drop_fall_valid) begin
      drop_fall <= drop_fall + 16'(drop_fall_count);
    end
  end

  for (genvar e = 0; e < LANES; e++) begin : g_lane_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accept_count[e] <= '0;
      end else if (write_accept[e]) begin
        accept_count[e] <= '0;
      end else if (count_en && accept_event[e]) begin
        accept_count[e] <= accept_count[e] + 16'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reject_count[e] <= '0;
      end else if (write_reject[e]) begin
        reject_count[e] <= '0;
      end else if (count_en && reject_event[e]) begin
        reject_count[e] <= reject_count[e] + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Lane registers sit in groups of 8 words, selected by offset bits [7:5]
  always_comb begin
    case (bus_offset)
      WORD_GAIN:      read_data = {24'd0, gain};
      WORD_THRESH:    read_data = {18'd0, thresh};
      WORD_UPDATES:   read_data = updates;
      WORD_DROP_RISE: read_data = {16'd0, drop_rise};
      WORD_DROP_FALL: read_data = {16'd0, drop_fall};
      default:        read_data = '0;
    endcase
    if (lane_exists && lane_group == WORD_OFFSET[5:3]) begin
      read_data = {19'd0, offset[13*lane +: 13]};
    end
    if (lane_exists && lane_group == WORD_ACCEPT[5:3]) begin
      read_data = {16'd0, accept_count[lane]};
    end
    if (lane_exists && lane_group == WORD_REJECT[5:3]) begin
      read_data = {16'd0, reject_count[lane]};
    end
  end

  // Zero unless this channel is read, so the bus can OR the channels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else if (access && !bus_write) begin
      bus_rdata <= read_data;
    end else begin
      bus_rdata <= '0;
    end
  end

endmodule
