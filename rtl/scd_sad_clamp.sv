// ============================================================================
// scd_sad_clamp.sv : edge row buses for rows 0 and Hd-1
// ============================================================================

module scd_sad_clamp
  import scd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    advance,
  input  logic                    scan_en,

  input  logic                    bus_load,
  input  logic [BANKS-1:0]        top_select,
  input  logic [BANKS-1:0]        bottom_select,
  input  logic [BANKS-1:0][87:0]  source,

  output logic [87:0]             top_bus,
  output logic [87:0]             bottom_bus
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gclk_bus;

  scd_clock_gate u_cg_bus (
    .clk         (clk),
    .enable      ((advance & bus_load) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_bus)
  );

  // ==========================================================================
  // Bank selects
  // ==========================================================================

  logic [87:0] top_next;
  logic [87:0] bottom_next;

  always_comb begin
    top_next    = '0;
    bottom_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      top_next    = top_next    | (source[b] & {88{top_select[b]}});
      bottom_next = bottom_next | (source[b] & {88{bottom_select[b]}});
    end
  end

  always_ff @(posedge gclk_bus) begin
    top_bus    <= top_next;
    bottom_bus <= bottom_next;
  end

endmodule
