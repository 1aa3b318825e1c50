// ============================================================================
// scd_reset.sv : two-stage synchronous reset
// ============================================================================

module scd_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_port,
  output logic rst
);

  // The port stage lowers pix_tready and res_tvalid one edge ahead of the flow
  // reset, so no beat is accepted while the intake is held in reset.
  always_ff @(posedge clk) begin
    rst_port <= !rst_n;
    rst      <= rst_port;
  end

endmodule
