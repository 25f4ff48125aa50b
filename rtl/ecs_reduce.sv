// ===========================================================================
// ecs_reduce.sv      per-polarity edge count and residual sum
// ===========================================================================

module ecs_reduce #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // Lane outputs, cycle m+3
  input  logic [LANES-1:0]    accept,
  input  logic [LANES-1:0]    pol,
  input  logic [LANES*8-1:0]  residual,

  // Records, cycle m+5
  output logic                rise_valid,
  output logic [3:0]          rise_count,
  output logic [10:0]         rise_sum,
  output logic                fall_valid,
  output logic [3:0]          fall_count,
  output logic [10:0]         fall_sum
);

  localparam int LOW_LANES = LANES / 2;

  // Partial results by polarity p and half h at index 2*p + h
  logic [3:0][2:0]        part_count;
  logic [3:0][9:0]        part_sum;
  logic [3:0][2:0]        part_count_q;
  logic [3:0][9:0]        part_sum_q;
  logic [1:0][3:0]        total_count;
  logic [1:0][10:0]       total_sum;

  // ---------------------------------------------------------------------------
  // Stage 1, sums over each half of the lanes
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int h = 0; h < 2; h++) begin
        part_count[2*p+h] = '0;
        part_sum[2*p+h]   = '0;
        for (int e = h * LOW_LANES; e < (h == 0 ? LOW_LANES : LANES); e++) begin
          if (accept[e] && pol[e] == p[0]) begin
            part_count[2*p+h] = part_count[2*p+h] + 3'd1;
            part_sum[2*p+h]   = part_sum[2*p+h] + 10'($signed(residual[8*e +: 8]));
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_count_q <= '0;
      part_sum_q   <= '0;
    end else begin
      part_count_q <= part_count;
      part_sum_q   <= part_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2, totals
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      total_count[p] = 4'(part_count_q[2*p]) + 4'(part_count_q[2*p+1]);
      total_sum[p]   = 11'($signed(part_sum_q[2*p])) + 11'($signed(part_sum_q[2*p+1]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_valid <= 1'b0;
      rise_count <= '0;
      rise_sum   <= '0;
      fall_valid <= 1'b0;
      fall_count <= '0;
      fall_sum   <= '0;
    end else begin
      rise_valid <= (total_count[0] != 4'd0);
      rise_count <= total_count[0];
      rise_sum   <= total_sum[0];
      fall_valid <= (total_count[1] != 4'd0);
      fall_count <= total_count[1];
      fall_sum   <= total_sum[1];
    end
  end

endmodule
