// ===========================================================================
// ecs_merge_queue.sv      per-polarity sample queue with merge
// ===========================================================================

module ecs_merge_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic        count_en,

  input  logic        rec_valid,
  input  logic [7:0]  rec_ctx,
  input  logic [7:0]  rec_trim,
  input  logic [3:0]  rec_count,
  input  logic [10:0] rec_sum,

  output logic        head_valid,
  output logic [7:0]  head_ctx,
  output logic [7:0]  head_trim,
  output logic [5:0]  head_count,
  output logic [13:0] head_sum,
  input  logic        pop,

  output logic        drop_valid,
  output logic [3:0]  drop_count
);

  // Entries sit in a ring and never move. The youngest flag marks, for each
  // ctx, the entry that arrived last. A record may merge only into that
  // entry, and only if its A equals the record's, so a record never joins
  // an entry ahead of a younger entry of its ctx.

  // ---------------------------------------------------------------------------
  // Ring state
  // ---------------------------------------------------------------------------

  logic [7:0]  valid;
  logic [7:0]  youngest;
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  held;

  logic [7:0][7:0]  entry_ctx;
  logic [7:0][7:0]  entry_trim;
  logic [7:0][5:0]  entry_count;
  logic [7:0][13:0] entry_sum;

  // ---------------------------------------------------------------------------
  // Arrival decision
  // ---------------------------------------------------------------------------

  logic        arrive;
  logic        removing;
  logic [7:0]  popping;
  logic [7:0]  same_ctx;
  logic [7:0]  fits;
  logic [7:0]  merge_into;
  logic        merge;
  logic        append;
  logic        drop;

  assign arrive   = rec_valid && !clearing;
  assign removing = pop && !clearing && held != 4'd0;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      popping[i]    = removing && head == 3'(i);
      same_ctx[i]   = valid[i] && entry_ctx[i] == rec_ctx;
      fits[i]       = 7'(entry_count[i]) + 7'(rec_count) <= 7'd63;
      merge_into[i] = arrive && same_ctx[i] && youngest[i] && entry_trim[i] == rec_trim
                      && !popping[i] && fits[i];
    end
  end

  assign merge  = merge_into != 8'd0;
  assign append = arrive && !merge && !held[3];
  assign drop   = arrive && !merge && held[3];

  assign drop_valid = drop && count_en;
  assign drop_count = rec_count;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [7:0] load;
  logic [7:0] entry_clk;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      load[i] = merge_into[i] || (append && tail == 3'(i));
    end
  end

  for (genvar i = 0; i < 8; i++) begin : slot

    logic [7:0]  ctx;
    logic [7:0]  trim;
    logic [5:0]  count;
    logic [13:0] sum;

    ecs_clock_gate gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        ctx   <= 8'd0;
        trim  <= 8'd0;
        count <= 6'd0;
        sum   <= 14'd0;
      end else if (merge_into[i]) begin
        count <= count + 6'(rec_count);
        sum   <= sum + 14'($signed(rec_sum));
      end else begin
        ctx   <= rec_ctx;
        trim  <= rec_trim;
        count <= 6'(rec_count);
        sum   <= 14'($signed(rec_sum));
      end
    end

    assign entry_ctx[i]   = ctx;
    assign entry_trim[i]  = trim;
    assign entry_count[i] = count;
    assign entry_sum[i]   = sum;

  end

  // ---------------------------------------------------------------------------
  // Flags and pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid    <= 8'd0;
      youngest <= 8'd0;
      head     <= 3'd0;
      tail     <= 3'd0;
      held     <= 4'd0;
    end else if (clearing) begin
      valid    <= 8'd0;
      youngest <= 8'd0;
      head     <= 3'd0;
      tail     <= 3'd0;
      held     <= 4'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (append && tail == 3'(i)) begin
          valid[i]    <= 1'b1;
          youngest[i] <= 1'b1;
        end else begin
          if (popping[i]) begin
            valid[i] <= 1'b0;
          end
          if (append && same_ctx[i]) begin
            youngest[i] <= 1'b0;
          end
        end
      end
      if (removing) begin
        head <= head + 3'd1;
      end
      if (append) begin
        tail <= tail + 3'd1;
      end
      held <= held + 4'(append) - 4'(removing);
    end
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  assign head_valid = held != 4'd0;
  assign head_ctx   = entry_ctx[head];
  assign head_trim  = entry_trim[head];
  assign head_count = entry_count[head];
  assign head_sum   = entry_sum[head];

endmodule
