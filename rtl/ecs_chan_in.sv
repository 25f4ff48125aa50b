// ===========================================================================
// ecs_chan_in.sv      channel input registers
// ===========================================================================

module ecs_chan_in #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [7:0]            ctx,
  input  logic [LANES-1:0]      edge_valid,
  input  logic [LANES-1:0]      edge_pol,
  input  logic [LANES*13-1:0]   edge_meas,
  input  logic [LANES*13-1:0]   edge_prog,

  output logic [7:0]            ctx_q,
  output logic [LANES-1:0]      edge_valid_q,
  output logic [LANES-1:0]      edge_pol_q,
  output logic [LANES*13-1:0]   edge_meas_q,
  output logic [LANES*13-1:0]   edge_prog_q
);

  // Context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_q <= '0;
    end else begin
      ctx_q <= ctx;
    end
  end

  // Edge bundle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid_q <= '0;
      edge_pol_q   <= '0;
      edge_meas_q  <= '0;
      edge_prog_q  <= '0;
    end else begin
      edge_valid_q <= edge_valid;
      edge_pol_q   <= edge_pol;
      edge_meas_q  <= edge_meas;
      edge_prog_q  <= edge_prog;
    end
  end

endmodule
