// ===========================================================================
// ecs_bank.sv      accumulator bank pipeline for one channel pair
// ===========================================================================

module ecs_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [8:0]  clear_index,

  // queue q at [W*q +: W], q = 0 (2k rise), 1 (2k fall), 2 (2k+1 rise), 3 (2k+1 fall)
  input  logic [3:0]  head_valid,
  input  logic [31:0] head_ctx,
  input  logic [31:0] head_trim,
  input  logic [23:0] head_count,
  input  logic [55:0] head_sum,
  output logic [3:0]  pop,

  input  logic [7:0]  gain0,
  input  logic [7:0]  gain1,
  input  logic [1:0]  grid_starved,

  input  logic        mem_req_valid,
  input  logic [8:0]  mem_req_addr,
  output logic        mem_resp_valid,
  output logic [31:0] mem_resp_data,

  output logic        trim_req_valid,
  output logic        trim_req_chan,
  output logic [7:0]  trim_req_word,
  output logic        trim_req_pol,
  output logic [7:0]  trim_req_value,

  output logic        commit_event,
  output logic        discard_event,
  output logic [2:0]  discard_count
);

  // ---------------------------------------------------------------------------
  // B0: queue arbitration
  // ---------------------------------------------------------------------------

  logic [1:0]  last_queue;
  logic        pop_allowed;
  logic [3:0]  grant;
  logic [1:0]  grant_index;
  logic        issue;

  logic [7:0]  select_ctx;
  logic [7:0]  select_trim;
  logic [5:0]  select_count;
  logic [13:0] select_sum;

  assign pop_allowed = !clearing && !mem_req_valid && !(|grid_starved);

  // round robin, starting after the queue popped last
  always_comb begin
    grant = 4'd0;
    for (int step = 1; step <= 4; step++) begin
      if (grant == 4'd0 && head_valid[2'(last_queue + 2'(step))]) begin
        grant[2'(last_queue + 2'(step))] = 1'b1;
      end
    end
  end

  always_comb begin
    grant_index = 2'd0;
    for (int q = 0; q < 4; q++) begin
      if (grant[q]) begin
        grant_index = 2'(q);
      end
    end
  end

  assign pop   = pop_allowed ? grant : 4'd0;
  assign issue = !clearing && (mem_req_valid || (pop_allowed && grant != 4'd0));

  always_comb begin
    select_ctx   = 8'd0;
    select_trim  = 8'd0;
    select_count = 6'd0;
    select_sum   = 14'd0;
    for (int q = 0; q < 4; q++) begin
      select_ctx   = select_ctx   | ({8{grant[q]}}  & head_ctx[8*q +: 8]);
      select_trim  = select_trim  | ({8{grant[q]}}  & head_trim[8*q +: 8]);
      select_count = select_count | ({6{grant[q]}}  & head_count[6*q +: 6]);
      select_sum   = select_sum   | ({14{grant[q]}} & head_sum[14*q +: 14]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_queue <= 2'd3;
    end else if (clearing) begin
      last_queue <= 2'd3;
    end else if (pop_allowed && grant != 4'd0) begin
      last_queue <= grant_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------

  // An AHB read travels as an operation that writes nothing back. Its result
  // is the word it saw, so later operations may still forward from it.
  logic       b1_valid;
  logic       b2_valid;
  logic       b3_valid;
  logic       b4_valid;
  logic       b5_valid;
  logic [2:0] response;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
      b4_valid <= 1'b0;
      b5_valid <= 1'b0;
    end else begin
      b1_valid <= issue;
      b2_valid <= b1_valid && !clearing;
      b3_valid <= b2_valid && !clearing;
      b4_valid <= b3_valid && !clearing;
      b5_valid <= b4_valid && !clearing;
    end
  end

  // A read that a clear overtakes still answers, so the requester never hangs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response <= 3'd0;
    end else begin
      response <= {response[1:0], mem_req_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // B1: port A address
  // ---------------------------------------------------------------------------

  logic        b1_clk;
  logic        b1_read;
  logic        b1_pol;
  logic [8:0]  b1_addr;
  logic [7:0]  b1_trim;
  logic [5:0]  b1_count;
  logic [13:0] b1_sum;

  ecs_clock_gate b1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (b1_clk)
  );

  always_ff @(posedge b1_clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_read  <= 1'b0;
      b1_pol   <= 1'b0;
      b1_addr  <= 9'd0;
      b1_trim  <= 8'd0;
      b1_count <= 6'd0;
      b1_sum   <= 14'd0;
    end else begin
      b1_read  <= mem_req_valid;
      b1_pol   <= grant_index[0];
      b1_addr  <= mem_req_valid ? mem_req_addr : {grant_index[1], select_ctx};
      b1_trim  <= select_trim;
      b1_count <= select_count;
      b1_sum   <= select_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank macro
  // ---------------------------------------------------------------------------

  logic        b4_write;
  logic [8:0]  b4_addr;
  logic [31:0] b4_result;
  logic        read_enable;
  logic        write_enable;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] read_data;

  // The read is dropped when B4 writes the same word on this edge. The
  // operation then takes that result through the forward select.
  assign read_enable  = b1_valid && !clearing && !(b4_valid && b4_write && b4_addr == b1_addr);
  assign write_enable = clearing || (b4_valid && b4_write);
  assign write_addr   = clearing ? clear_index : b4_addr;
  assign write_data   = clearing ? 32'd0 : b4_result;

  ecs_sram_bank sram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (b1_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // ---------------------------------------------------------------------------
  // B2: macro access and address compares
  // ---------------------------------------------------------------------------

  logic        b2_clk;
  logic        b2_read;
  logic        b2_pol;
  logic [8:0]  b2_addr;
  logic [7:0]  b2_trim;
  logic [5:0]  b2_count;
  logic [13:0] b2_sum;
  logic [8:0]  b3_addr;
  logic [8:0]  b5_addr;
  logic [3:0]  b2_select;

  ecs_clock_gate b2_gate (
    .clk         (clk),
    .enable      (b1_valid),
    .test_enable (scan_en),
    .gated_clk   (b2_clk)
  );

  always_ff @(posedge b2_clk or negedge rst_n) begin
    if (!rst_n) begin
      b2_read  <= 1'b0;
      b2_pol   <= 1'b0;
      b2_addr  <= 9'd0;
      b2_trim  <= 8'd0;
      b2_count <= 6'd0;
      b2_sum   <= 14'd0;
    end else begin
      b2_read  <= b1_read;
      b2_pol   <= b1_pol;
      b2_addr  <= b1_addr;
      b2_trim  <= b1_trim;
      b2_count <= b1_count;
      b2_sum   <= b1_sum;
    end
  end

  // the nearest earlier operation on the same word wins
  always_comb begin
    b2_select = 4'b0001;
    if (b3_valid && b3_addr == b2_addr) begin
      b2_select = 4'b1000;
    end else if (b4_valid && b4_addr == b2_addr) begin
      b2_select = 4'b0100;
    end else if (b5_valid && b5_addr == b2_addr) begin
      b2_select = 4'b0010;
    end
  end

  // ---------------------------------------------------------------------------
  // B3: forward select, accumulate and trigger
  // ---------------------------------------------------------------------------

  logic        b3_clk;
  logic        b3_read;
  logic        b3_pol;
  logic [7:0]  b3_trim;
  logic [5:0]  b3_count;
  logic [13:0] b3_sum;
  logic [3:0]  b3_select;
  logic [31:0] b3_read_data;
  logic [31:0] b5_result;
  logic [31:0] b6_result;

  ecs_clock_gate b3_gate (
    .clk         (clk),
    .enable      (b2_valid),
    .test_enable (scan_en),
    .gated_clk   (b3_clk)
  );

  always_ff @(posedge b3_clk or negedge rst_n) begin
    if (!rst_n) begin
      b3_read   <= 1'b0;
      b3_pol    <= 1'b0;
      b3_addr   <= 9'd0;
      b3_trim   <= 8'd0;
      b3_count  <= 6'd0;
      b3_sum    <= 14'd0;
      b3_select <= 4'b0001;
    end else begin
      b3_read   <= b2_read;
      b3_pol    <= b2_pol;
      b3_addr   <= b2_addr;
      b3_trim   <= b2_trim;
      b3_count  <= b2_count;
      b3_sum    <= b2_sum;
      b3_select <= b2_select;
    end
  end

  // Macro output goes straight into a register, because the bank read leaves
  // almost no margin in the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b3_read_data <= 32'd0;
    end else begin
      b3_read_data <= read_data;
    end
  end

  logic [31:0] word;
  logic [15:0] half_old;
  logic [10:0] sum_old;
  logic [2:0]  count_old;
  logic [1:0]  tag_old;
  logic        stale;
  logic [10:0] sum_kept;
  logic [2:0]  count_kept;
  logic [14:0] sum_total;
  logic [6:0]  count_total;
  logic        trigger;
  logic [15:0] half_new;
  logic [31:0] result;
  logic        b3_operation;

  assign word = ({32{b3_select[3]}} & b4_result)
              | ({32{b3_select[2]}} & b5_result)
              | ({32{b3_select[1]}} & b6_result)
              | ({32{b3_select[0]}} & b3_read_data);

  assign half_old  = b3_pol ? word[31:16] : word[15:0];
  assign sum_old   = half_old[10:0];
  assign count_old = half_old[13:11];
  assign tag_old   = half_old[15:14];

  // samples stored under another trim are dropped
  assign stale      = count_old != 3'd0 && tag_old != b3_trim[1:0];
  assign sum_kept   = stale ? 11'd0 : sum_old;
  assign count_kept = stale ? 3'd0 : count_old;

  assign sum_total   = 15'($signed(sum_kept)) + 15'($signed(b3_sum));
  assign count_total = 7'(count_kept) + 7'(b3_count);
  assign trigger     = count_total[6:3] != 4'd0;

  assign half_new = trigger ? {b3_trim[1:0], 14'd0} : {b3_trim[1:0], count_total[2:0], sum_total[10:0]};

  always_comb begin
    if (b3_read) begin
      result = word;
    end else if (b3_pol) begin
      result = {half_new, word[15:0]};
    end else begin
      result = {word[31:16], half_new};
    end
  end

  assign b3_operation = b3_valid && !b3_read && !clearing;

  assign mem_resp_valid = response[2];
  assign mem_resp_data  = word;

  // ---------------------------------------------------------------------------
  // B4: write back, and the results kept for forwarding
  // ---------------------------------------------------------------------------

  logic b4_clk;
  logic b5_clk;
  logic b6_clk;

  ecs_clock_gate b4_gate (
    .clk         (clk),
    .enable      (b3_valid),
    .test_enable (scan_en),
    .gated_clk   (b4_clk)
  );

  ecs_clock_gate b5_gate (
    .clk         (clk),
    .enable      (b4_valid),
    .test_enable (scan_en),
    .gated_clk   (b5_clk)
  );

  ecs_clock_gate b6_gate (
    .clk         (clk),
    .enable      (b5_valid),
    .test_enable (scan_en),
    .gated_clk   (b6_clk)
  );

  always_ff @(posedge b4_clk or negedge rst_n) begin
    if (!rst_n) begin
      b4_write  <= 1'b0;
      b4_addr   <= 9'd0;
      b4_result <= 32'd0;
    end else begin
      b4_write  <= !b3_read;
      b4_addr   <= b3_addr;
      b4_result <= result;
    end
  end

  always_ff @(posedge b5_clk or negedge rst_n) begin
    if (!rst_n) begin
      b5_addr   <= 9'd0;
      b5_result <= 32'd0;
    end else begin
      b5_addr   <= b4_addr;
      b5_result <= b4_result;
    end
  end

  always_ff @(posedge b6_clk or negedge rst_n) begin
    if (!rst_n) begin
      b6_result <= 32'd0;
    end else begin
      b6_result <= b5_result;
    end
  end

  // ---------------------------------------------------------------------------
  // Event outputs
  // ---------------------------------------------------------------------------

  logic       commit_pending;
  logic       discard_pending;
  logic [2:0] discard_pending_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending        <= 1'b0;
      discard_pending       <= 1'b0;
      discard_pending_count <= 3'd0;
    end else begin
      commit_pending        <= b3_operation;
      discard_pending       <= b3_operation && stale;
      discard_pending_count <= stale ? count_old : 3'd0;
    end
  end

  assign commit_event  = commit_pending && !clearing;
  assign discard_event = discard_pending;
  assign discard_count = discard_pending_count;

  // ---------------------------------------------------------------------------
  // Trim calculation
  // ---------------------------------------------------------------------------

  ecs_trim_calc trim_calc (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clearing  (clearing),
    .start     (b3_operation && trigger),
    .chan      (b3_addr[8]),
    .pol       (b3_pol),
    .word      (b3_addr[7:0]),
    .trim      (b3_trim),
    .gain      (b3_addr[8] ? gain1 : gain0),
    .sum       (sum_total),
    .count     (count_total),
    .req_valid (trim_req_valid),
    .req_chan  (trim_req_chan),
    .req_pol   (trim_req_pol),
    .req_word  (trim_req_word),
    .req_value (trim_req_value)
  );

endmodule
