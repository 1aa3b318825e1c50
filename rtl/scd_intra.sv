// ============================================================================
// scd_intra.sv : intra costing group
// ============================================================================

module scd_intra
  import scd_pkg::*;
#(
  parameter int INTRA_LANES = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        scan_en,

  input  logic        lb_valid,
  input  logic [31:0] lb_data,
  input  logic [3:0]  lb_beat,
  input  logic [9:0]  lb_bx,
  input  logic [2:0]  lb_brow,
  input  logic [6:0]  lb_strip,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  lb_nrows,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        lb_last_bx,
  input  logic        lb_last_brow,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        lb_last_strip,
  input  logic [11:0] lb_errors,
  input  scd_ctx_t    lb_ctx,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        ri_valid,
  output logic [6:0]  ri_strip,
  output logic [6:0]  ri_region,
  output logic        ri_last,
  output logic [20:0] ri_sum
);

  localparam int MODES [8] = '{0, 1, 26, 10, 18, 2, 34, 22};

  // ==========================================================================
  // Line store
  // ==========================================================================

  logic         top_valid;
  logic [127:0] top_samples;
  logic [7:0]   corner_sample;
  logic         sum_read;
  logic         sum_write;
  logic [4:0]   sum_word;
  logic [2:0]   sum_field;
  logic [20:0]  sum_value;
  logic         sum_done;
  logic [20:0]  sum_old;

  scd_line_above u_line_above (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .scan_en       (scan_en),
    .lb_valid      (lb_valid),
    .lb_data       (lb_data),
    .lb_beat       (lb_beat),
    .lb_bx         (lb_bx),
    .top_valid     (top_valid),
    .top_samples   (top_samples),
    .corner_sample (corner_sample),
    .sum_read      (sum_read),
    .sum_write     (sum_write),
    .sum_word      (sum_word),
    .sum_field     (sum_field),
    .sum_value     (sum_value),
    .sum_done      (sum_done),
    .sum_old       (sum_old)
  );

  // ==========================================================================
  // Neighbors and block release
  // ==========================================================================

  logic         release_valid;
  logic [3:0]   release_beat;
  logic [63:0]  ref_left;
  logic [127:0] ref_top;
  logic [7:0]   ref_corner;
  logic [7:0]   ref_below;
  logic [7:0]   ref_dc;
  logic         residual_valid;
  logic [3:0]   residual_beat;
  logic [31:0]  residual_data;
  logic         block_valid;
  logic [19:0]  block_info;

  scd_intra_ref u_intra_ref (
    .clk            (clk),
    .rst            (rst),
    .advance        (advance),
    .scan_en        (scan_en),
    .lb_valid       (lb_valid),
    .lb_data        (lb_data),
    .lb_beat        (lb_beat),
    .lb_bx          (lb_bx),
    .lb_brow        (lb_brow),
    .lb_strip       (lb_strip),
    .lb_last_bx     (lb_last_bx),
    .lb_last_brow   (lb_last_brow),
    .top_valid      (top_valid),
    .top_samples    (top_samples),
    .corner_sample  (corner_sample),
    .release_valid  (release_valid),
    .release_beat   (release_beat),
    .ref_left       (ref_left),
    .ref_top        (ref_top),
    .ref_corner     (ref_corner),
    .ref_below      (ref_below),
    .ref_dc         (ref_dc),
    .residual_valid (residual_valid),
    .residual_beat  (residual_beat),
    .residual_data  (residual_data),
    .block_valid    (block_valid),
    .block_info     (block_info)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [INTRA_LANES-1:0]    lane_valid;
  logic [15*INTRA_LANES-1:0] lane_cost;

  for (genvar lane = 0; lane < INTRA_LANES; lane++) begin : gen_lane
    scd_intra_lane #(
      .MODE (MODES[lane])
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .advance        (advance),
      .scan_en        (scan_en),
      .release_valid  (release_valid),
      .release_beat   (release_beat),
      .ref_left       (ref_left),
      .ref_top        (ref_top),
      .ref_corner     (ref_corner),
      .ref_below      (ref_below),
      .ref_dc         (ref_dc),
      .residual_valid (residual_valid),
      .residual_beat  (residual_beat),
      .residual_data  (residual_data),
      .cost_valid     (lane_valid[lane]),
      .cost           (lane_cost[15 * lane +: 15])
    );
  end

  // ==========================================================================
  // Block minimum and region sums
  // ==========================================================================

  scd_intra_cost #(
    .INTRA_LANES (INTRA_LANES)
  ) u_intra_cost (
    .clk         (clk),
    .rst         (rst),
    .advance     (advance),
    .scan_en     (scan_en),
    .lane_valid  (lane_valid),
    .lane_cost   (lane_cost),
    .block_valid (block_valid),
    .block_info  (block_info),
    .sum_read    (sum_read),
    .sum_write   (sum_write),
    .sum_word    (sum_word),
    .sum_field   (sum_field),
    .sum_value   (sum_value),
    .sum_done    (sum_done),
    .sum_old     (sum_old),
    .ri_valid    (ri_valid),
    .ri_strip    (ri_strip),
    .ri_region   (ri_region),
    .ri_last     (ri_last),
    .ri_sum      (ri_sum)
  );

endmodule
