// ===========================================================================
// ecs_init.sv      memory clear sequencer
// ===========================================================================

module ecs_init (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear_cmd,
  output logic       clearing,
  output logic [8:0] clear_index
);

  // The register holds the inverse of clearing so that its reset value is
  // zero and a clear runs from the first cycle out of reset.
  logic idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle        <= 1'b0;
      clear_index <= 9'd0;
    end else if (!idle) begin
      idle        <= clear_index == 9'd511;
      clear_index <= clear_index + 9'd1;
    end else if (clear_cmd) begin
      idle        <= 1'b0;
      clear_index <= 9'd0;
    end
  end

  assign clearing = !idle;

endmodule
