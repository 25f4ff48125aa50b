// ===========================================================================
// ecs_ctx_delay.sv      context and applied trim delay line
// ===========================================================================

module ecs_ctx_delay #(
  parameter int EDGE_DELAY = 8
) (
  input  logic       clk,
  input  logic       rst_n,

  // Context of cycle n in cycle n+1, its trims in cycle n+3
  input  logic [7:0] ctx_q,
  input  logic       clearing,
  input  logic [7:0] trim_rise,
  input  logic [7:0] trim_fall,

  // Pairing for the bundle of cycle m, context of cycle m - EDGE_DELAY
  output logic       ctx_valid,
  output logic [7:0] rec_ctx,
  output logic [7:0] rec_trim_rise,
  output logic [7:0] rec_trim_fall
);

  // Stages after cycle n+3 until qualification (m+1) and record (m+5)
  localparam int VALID_STAGES  = EDGE_DELAY - 2;
  localparam int RECORD_STAGES = EDGE_DELAY + 2;

  logic [1:0][7:0]               ctx_align_q;
  logic [1:0]                    valid_align_q;
  logic [VALID_STAGES-1:0]       valid_line_q;
  logic [RECORD_STAGES-1:0][7:0] ctx_line_q;
  logic [RECORD_STAGES-1:0][7:0] rise_line_q;
  logic [RECORD_STAGES-1:0][7:0] fall_line_q;

  // ---------------------------------------------------------------------------
  // Alignment with the trims, cycles n+2 and n+3
  // ---------------------------------------------------------------------------

  // A context is valid when the cycle after it was out of reset and not
  // clearing, which is the cycle that loads the first stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_align_q   <= '0;
      valid_align_q <= '0;
    end else begin
      ctx_align_q   <= {ctx_align_q[0], ctx_q};
      valid_align_q <= {valid_align_q[0], ~clearing};
    end
  end

  // ---------------------------------------------------------------------------
  // Delay lines
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line_q <= '0;
      ctx_line_q   <= '0;
      rise_line_q  <= '0;
      fall_line_q  <= '0;
    end else begin
      valid_line_q <= {valid_line_q[VALID_STAGES-2:0], valid_align_q[1]};
      ctx_line_q   <= {ctx_line_q[RECORD_STAGES-2:0], ctx_align_q[1]};
      rise_line_q  <= {rise_line_q[RECORD_STAGES-2:0], trim_rise};
      fall_line_q  <= {fall_line_q[RECORD_STAGES-2:0], trim_fall};
    end
  end

  assign ctx_valid     = valid_line_q[VALID_STAGES-1];
  assign rec_ctx       = ctx_line_q[RECORD_STAGES-1];
  assign rec_trim_rise = rise_line_q[RECORD_STAGES-1];
  assign rec_trim_fall = fall_line_q[RECORD_STAGES-1];

endmodule
