// ===========================================================================
// ecs_grid.sv      correction grid, write buffer and trim register
// ===========================================================================

module ecs_grid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [8:0]  clear_index,

  input  logic [7:0]  ctx_q,

  input  logic        trim_req_valid,
  input  logic [7:0]  trim_req_word,
  input  logic        trim_req_pol,
  input  logic [7:0]  trim_req_value,

  input  logic        mem_req_valid,
  input  logic        mem_req_write,
  input  logic [7:0]  mem_req_addr,
  input  logic [15:0] mem_req_wdata,
  output logic        mem_resp_valid,
  output logic [15:0] mem_resp_rdata,
  output logic        starved,

  output logic [7:0]  trim_rise,
  output logic [7:0]  trim_fall,
  output logic        update_event
);

  typedef struct packed {
    logic       valid;
    logic [7:0] word;
    logic       rise_valid;
    logic [7:0] rise;
    logic       fall_valid;
    logic [7:0] fall;
  } entry_t;

  // ---------------------------------------------------------------------------
  // Read address history
  // ---------------------------------------------------------------------------

  // Port A samples ctx_q at the end of this cycle, and ctx_previous is the
  // word it sampled one edge earlier.
  logic [7:0] ctx_previous;
  logic       read_repeats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_previous <= 8'd0;
    end else begin
      ctx_previous <= ctx_q;
    end
  end

  assign read_repeats = ctx_q == ctx_previous;

  // ---------------------------------------------------------------------------
  // Write buffer, entry 0 is the older
  // ---------------------------------------------------------------------------

  entry_t     entry [2];
  entry_t     kept;
  entry_t     arrival;
  entry_t     merged;
  logic [1:0] writable;
  logic [1:0] written;
  logic       match;
  logic       accept;

  assign writable[0] = entry[0].valid && (entry[0].word != ctx_q || read_repeats);
  assign writable[1] = entry[1].valid && (entry[1].word != ctx_q || read_repeats);

  assign written[0] = writable[0] && !clearing;
  assign written[1] = writable[1] && !writable[0] && !clearing;

  assign accept       = trim_req_valid && !clearing;
  assign update_event = accept;

  // Two entries hold two words, and at most one of them is being read, so a
  // full buffer always writes one entry. What stays fits in entry 0.
  assign kept  = written[0] ? entry[1] : entry[0];
  assign match = kept.valid && kept.word == trim_req_word;

  always_comb begin
    arrival            = '0;
    arrival.valid      = 1'b1;
    arrival.word       = trim_req_word;
    arrival.rise_valid = !trim_req_pol;
    arrival.rise       = trim_req_value;
    arrival.fall_valid = trim_req_pol;
    arrival.fall       = trim_req_value;
  end

  always_comb begin
    merged = kept;
    if (trim_req_pol) begin
      merged.fall_valid = 1'b1;
      merged.fall       = trim_req_value;
    end else begin
      merged.rise_valid = 1'b1;
      merged.rise       = trim_req_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry[0] <= '0;
      entry[1] <= '0;
    end else if (clearing) begin
      entry[0] <= '0;
      entry[1] <= '0;
    end else if (!accept) begin
      entry[0] <= kept;
      entry[1] <= '0;
    end else if (match) begin
      entry[0] <= merged;
      entry[1] <= '0;
    end else if (kept.valid) begin
      entry[0] <= kept;
      entry[1] <= arrival;
    end else begin
      entry[0] <= arrival;
      entry[1] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !clearing && entry[1].valid) begin
      assert (written != 2'b00)
        else $error("ecs_grid: full write buffer writes no entry");
    end
  end

  // ---------------------------------------------------------------------------
  // AHB access
  // ---------------------------------------------------------------------------

  logic        access_pending;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic        access_go;
  logic        access_clk;
  logic [4:0]  wait_count;
  logic [1:0]  response;

  assign access_go   = access_pending && !clearing && !entry[0].valid && !entry[1].valid
                    && (!access_write || access_addr != ctx_q || read_repeats);

  ecs_clock_gate access_gate (
    .clk         (clk),
    .enable      (mem_req_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr  <= 8'd0;
      access_wdata <= 16'd0;
    end else begin
      access_write <= mem_req_write;
      access_addr  <= mem_req_addr;
      access_wdata <= mem_req_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (mem_req_valid) begin
      access_pending <= 1'b1;
    end else if (access_go) begin
      access_pending <= 1'b0;
    end
  end

  // An access waits through a clear and is made after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 5'd0;
    end else if (!access_pending || access_go) begin
      wait_count <= 5'd0;
    end else if (!wait_count[4]) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  assign starved = wait_count[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response <= 2'd0;
    end else begin
      response <= {response[0], access_go};
    end
  end

  assign mem_resp_valid = response[1];

  // ---------------------------------------------------------------------------
  // Port B
  // ---------------------------------------------------------------------------

  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_addr;
  logic [15:0] port_wdata;
  logic [1:0]  port_byte_mask;
  logic [15:0] port_rdata;
  logic        substitute;
  logic        read_enable;
  logic [15:0] read_data;

  always_comb begin
    port_enable    = 1'b0;
    port_write     = 1'b1;
    port_addr      = 8'd0;
    port_wdata     = 16'h8080;
    port_byte_mask = 2'b11;
    if (clearing) begin
      port_enable = !clear_index[8];
      port_addr   = clear_index[7:0];
    end else if (written[0]) begin
      port_enable    = 1'b1;
      port_addr      = entry[0].word;
      port_wdata     = {entry[0].fall, entry[0].rise};
      port_byte_mask = {entry[0].fall_valid, entry[0].rise_valid};
    end else if (written[1]) begin
      port_enable    = 1'b1;
      port_addr      = entry[1].word;
      port_wdata     = {entry[1].fall, entry[1].rise};
      port_byte_mask = {entry[1].fall_valid, entry[1].rise_valid};
    end else if (access_go) begin
      port_enable = 1'b1;
      port_write  = access_write;
      port_addr   = access_addr;
      port_wdata  = access_wdata;
    end
  end

  // Writes reach the word that port A reads only when the previous edge read
  // it too. The trim register then rebuilds the word.
  assign substitute = !clearing && port_enable && port_write && port_addr == ctx_q && read_repeats;

  // Reads during a clear are discarded, except the last one, which gives the
  // trims of the first cycle after it.
  assign read_enable = !clearing || clear_index == 9'd511;

  ecs_sram_grid sram (
    .clk            (clk),
    .read_enable    (read_enable),
    .read_addr      (ctx_q),
    .read_data      (read_data),
    .port_enable    (port_enable),
    .port_write     (port_write),
    .port_addr      (port_addr),
    .port_wdata     (port_wdata),
    .port_byte_mask (port_byte_mask),
    .port_rdata     (port_rdata),
    .substitute     (substitute)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_resp_rdata <= 16'd0;
    end else begin
      mem_resp_rdata <= port_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Trim output register
  // ---------------------------------------------------------------------------

  // The read data is registered as it leaves the macro. Clearing and
  // substitution load a second register, and a select picks between the two
  // at the output, so no logic sits between the macro and a register.
  logic [15:0] read_register;
  logic        override;
  logic [15:0] override_value;
  logic        substitute_pending;
  logic [1:0]  substitute_mask;
  logic [15:0] substitute_data;
  logic [15:0] trim_word;
  logic [15:0] substituted_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_register <= 16'd0;
    end else begin
      read_register <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      substitute_pending <= 1'b0;
      substitute_mask    <= 2'b00;
      substitute_data    <= 16'd0;
    end else begin
      substitute_pending <= substitute;
      substitute_mask    <= port_byte_mask;
      substitute_data    <= port_wdata;
    end
  end

  assign trim_word = override ? override_value : read_register;

  assign substituted_word[7:0]  = substitute_mask[0] ? substitute_data[7:0] : trim_word[7:0];
  assign substituted_word[15:8] = substitute_mask[1] ? substitute_data[15:8] : trim_word[15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      override       <= 1'b1;
      override_value <= 16'd0;
    end else if (clearing) begin
      override       <= 1'b1;
      override_value <= 16'h8080;
    end else if (substitute_pending) begin
      override       <= 1'b1;
      override_value <= substituted_word;
    end else begin
      override       <= 1'b0;
      override_value <= override_value;
    end
  end

  assign trim_rise = trim_word[7:0];
  assign trim_fall = trim_word[15:8];

endmodule
