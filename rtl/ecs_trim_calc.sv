// ===========================================================================
// ecs_trim_calc.sv      pipelined trim division and saturation
// ===========================================================================

module ecs_trim_calc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clearing,

  input  logic        start,
  input  logic        chan,
  input  logic        pol,
  input  logic [7:0]  word,
  input  logic [7:0]  trim,
  input  logic [7:0]  gain,
  input  logic [14:0] sum,
  input  logic [6:0]  count,

  output logic        req_valid,
  output logic        req_chan,
  output logic        req_pol,
  output logic [7:0]  req_word,
  output logic [7:0]  req_value
);

  // The new trim is clamp(A - floor(N / (128 n)), 0, 255) with
  // N = 2 g S + 64 n. It is computed as clamp(floor(V / n), 0, 255) with
  // V = floor((64 A n + 32 n - 1 - g S) / 64), which folds the subtraction
  // from A and the rounding into the dividend. Because the quotient only
  // matters up to 255, V >= 256 n saturates and eight restoring steps, two a
  // stage, give the rest.

  // ---------------------------------------------------------------------------
  // Restoring division step
  // ---------------------------------------------------------------------------

  // The remainder stays below the divisor (at most 70), so seven bits hold it.
  function automatic logic [7:0] divide_step(input logic [6:0] remainder, input logic dividend_bit,
                                             input logic [6:0] divisor);
    logic [7:0] shifted;
    // bit 7 of the difference is zero whenever it is taken
    // verilator lint_off UNUSEDSIGNAL
    logic [8:0] difference;
    // verilator lint_on UNUSEDSIGNAL
    shifted    = {remainder, dividend_bit};
    difference = {1'b0, shifted} - {2'b00, divisor};
    divide_step = difference[8] ? {1'b0, shifted[6:0]} : {1'b1, difference[6:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------

  logic [5:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 6'd0;
    end else if (clearing) begin
      valid <= 6'd0;
    end else begin
      valid <= {valid[4:0], start};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0: operands, registered from B3
  // ---------------------------------------------------------------------------

  logic               s0_clk;
  logic               s0_chan;
  logic               s0_pol;
  logic [7:0]         s0_word;
  logic [7:0]         s0_trim;
  logic [7:0]         s0_gain;
  logic signed [14:0] s0_sum;
  logic [6:0]         s0_count;

  ecs_clock_gate s0_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_chan  <= 1'b0;
      s0_pol   <= 1'b0;
      s0_word  <= 8'd0;
      s0_trim  <= 8'd0;
      s0_gain  <= 8'd0;
      s0_sum   <= 15'sd0;
      s0_count <= 7'd0;
    end else begin
      s0_chan  <= chan;
      s0_pol   <= pol;
      s0_word  <= word;
      s0_trim  <= trim;
      s0_gain  <= gain;
      s0_sum   <= sum;
      s0_count <= count;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: dividend
  // ---------------------------------------------------------------------------

  // the six fraction bits only carry into the quotient
  // verilator lint_off UNUSEDSIGNAL
  logic signed [23:0] numerator;
  // verilator lint_on UNUSEDSIGNAL
  logic               s1_clk;
  logic               s1_chan;
  logic               s1_pol;
  logic [7:0]         s1_word;
  logic [6:0]         s1_count;
  logic               s1_negative;
  logic [16:0]        s1_dividend;

  assign numerator = $signed({3'b000, 15'(s0_trim * s0_count), 6'd0}) + $signed({12'd0, s0_count, 5'd0})
                   - 24'sd1 - $signed({1'b0, s0_gain}) * 24'(s0_sum);

  ecs_clock_gate s1_gate (
    .clk         (clk),
    .enable      (valid[0]),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  // V = numerator >>> 6, kept as its sign and V[16:0].
  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_chan     <= 1'b0;
      s1_pol      <= 1'b0;
      s1_word     <= 8'd0;
      s1_count    <= 7'd0;
      s1_negative <= 1'b0;
      s1_dividend <= 17'd0;
    end else begin
      s1_chan     <= s0_chan;
      s1_pol      <= s0_pol;
      s1_word     <= s0_word;
      s1_count    <= s0_count;
      s1_negative <= numerator[23];
      s1_dividend <= numerator[22:6];
    end
  end

  // ---------------------------------------------------------------------------
  // Stages 2 to 5: overflow and quotient bits 7 to 0, two a stage
  // ---------------------------------------------------------------------------

  logic [7:0] s2_step0;
  logic [7:0] s2_step1;
  logic [7:0] s3_step0;
  logic [7:0] s3_step1;
  logic [7:0] s4_step0;
  logic [7:0] s4_step1;
  logic [7:0] s5_step0;
  // the last remainder is not needed
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] s5_step1;
  // verilator lint_on UNUSEDSIGNAL

  // The first step starts from V[14:8], which is the true remainder whenever
  // the quotient does not overflow.
  assign s2_step0 = divide_step(s1_dividend[14:8], s1_dividend[7], s1_count);
  assign s2_step1 = divide_step(s2_step0[6:0],     s1_dividend[6], s1_count);

  logic       s2_clk;
  logic       s2_chan;
  logic       s2_pol;
  logic [7:0] s2_word;
  logic [6:0] s2_count;
  logic       s2_negative;
  logic       s2_overflow;
  logic [6:0] s2_remainder;
  logic [5:0] s2_dividend;
  logic [1:0] s2_quotient;

  ecs_clock_gate s2_gate (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_chan      <= 1'b0;
      s2_pol       <= 1'b0;
      s2_word      <= 8'd0;
      s2_count     <= 7'd0;
      s2_negative  <= 1'b0;
      s2_overflow  <= 1'b0;
      s2_remainder <= 7'd0;
      s2_dividend  <= 6'd0;
      s2_quotient  <= 2'd0;
    end else begin
      s2_chan      <= s1_chan;
      s2_pol       <= s1_pol;
      s2_word      <= s1_word;
      s2_count     <= s1_count;
      s2_negative  <= s1_negative;
      s2_overflow  <= s1_dividend[16:8] >= {2'b00, s1_count};
      s2_remainder <= s2_step1[6:0];
      s2_dividend  <= s1_dividend[5:0];
      s2_quotient  <= {s2_step0[7], s2_step1[7]};
    end
  end

  assign s3_step0 = divide_step(s2_remainder,  s2_dividend[5], s2_count);
  assign s3_step1 = divide_step(s3_step0[6:0], s2_dividend[4], s2_count);

  logic       s3_clk;
  logic       s3_chan;
  logic       s3_pol;
  logic [7:0] s3_word;
  logic [6:0] s3_count;
  logic       s3_negative;
  logic       s3_overflow;
  logic [6:0] s3_remainder;
  logic [3:0] s3_dividend;
  logic [3:0] s3_quotient;

  ecs_clock_gate s3_gate (
    .clk         (clk),
    .enable      (valid[2]),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_chan      <= 1'b0;
      s3_pol       <= 1'b0;
      s3_word      <= 8'd0;
      s3_count     <= 7'd0;
      s3_negative  <= 1'b0;
      s3_overflow  <= 1'b0;
      s3_remainder <= 7'd0;
      s3_dividend  <= 4'd0;
      s3_quotient  <= 4'd0;
    end else begin
      s3_chan      <= s2_chan;
      s3_pol       <= s2_pol;
      s3_word      <= s2_word;
      s3_count     <= s2_count;
      s3_negative  <= s2_negative;
      s3_overflow  <= s2_overflow;
      s3_remainder <= s3_step1[6:0];
      s3_dividend  <= s2_dividend[3:0];
      s3_quotient  <= {s2_quotient, s3_step0[7], s3_step1[7]};
    end
  end

  assign s4_step0 = divide_step(s3_remainder,  s3_dividend[3], s3_count);
  assign s4_step1 = divide_step(s4_step0[6:0], s3_dividend[2], s3_count);

  logic       s4_clk;
  logic       s4_chan;
  logic       s4_pol;
  logic [7:0] s4_word;
  logic [6:0] s4_count;
  logic       s4_negative;
  logic       s4_overflow;
  logic [6:0] s4_remainder;
  logic [1:0] s4_dividend;
  logic [5:0] s4_quotient;

  ecs_clock_gate s4_gate (
    .clk         (clk),
    .enable      (valid[3]),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_chan      <= 1'b0;
      s4_pol       <= 1'b0;
      s4_word      <= 8'd0;
      s4_count     <= 7'd0;
      s4_negative  <= 1'b0;
      s4_overflow  <= 1'b0;
      s4_remainder <= 7'd0;
      s4_dividend  <= 2'd0;
      s4_quotient  <= 6'd0;
    end else begin
      s4_chan      <= s3_chan;
      s4_pol       <= s3_pol;
      s4_word      <= s3_word;
      s4_count     <= s3_count;
      s4_negative  <= s3_negative;
      s4_overflow  <= s3_overflow;
      s4_remainder <= s4_step1[6:0];
      s4_dividend  <= s3_dividend[1:0];
      s4_quotient  <= {s3_quotient, s4_step0[7], s4_step1[7]};
    end
  end

  assign s5_step0 = divide_step(s4_remainder,  s4_dividend[1], s4_count);
  assign s5_step1 = divide_step(s5_step0[6:0], s4_dividend[0], s4_count);

  // ---------------------------------------------------------------------------
  // Stage 5: saturation and request register
  // ---------------------------------------------------------------------------

  logic       s5_clk;
  logic       s5_valid;
  logic [7:0] quotient;
  logic [7:0] value;

  assign quotient = {s4_quotient, s5_step0[7], s5_step1[7]};

  always_comb begin
    if (s4_negative) begin
      value = 8'd0;
    end else if (s4_overflow) begin
      value = 8'd255;
    end else begin
      value = quotient;
    end
  end

  ecs_clock_gate s5_gate (
    .clk         (clk),
    .enable      (valid[4]),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_chan  <= 1'b0;
      req_pol   <= 1'b0;
      req_word  <= 8'd0;
      req_value <= 8'd0;
    end else begin
      req_chan  <= s4_chan;
      req_pol   <= s4_pol;
      req_word  <= s4_word;
      req_value <= value;
    end
  end

  assign s5_valid  = valid[5];
  assign req_valid = s5_valid && !clearing;

endmodule
