// ===========================================================================
// ecs_vec_pipe.sv      vector bus register stages
// ===========================================================================

module ecs_vec_pipe #(
  parameter int WIDTH = 320
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] vec_in,
  output logic [WIDTH-1:0] vec_out
);

  logic [WIDTH-1:0] north_q;
  logic [WIDTH-1:0] south_q;

  // North stage, beside vec_in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_q <= '0;
    end else begin
      north_q <= vec_in;
    end
  end

  // South stage, beside vec_out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      south_q <= '0;
    end else begin
      south_q <= north_q;
    end
  end

  assign vec_out = south_q;

endmodule
