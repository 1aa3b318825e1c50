// ============================================================================
// sundance_scd.sv : scene-change and complexity analyzer top
// ============================================================================

module sundance_scd
  import scd_pkg::*;
#(
  parameter int INTRA_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] pix_tdata,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  input  logic        pix_tvalid,
  output logic        pix_tready,

  output logic [63:0] res_tdata,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        refresh_pulse,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Reset and stage enable
  // ==========================================================================

  logic rst_port;
  logic rst;
  logic advance;
  logic res_stall;

  scd_reset u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_port (rst_port),
    .rst      (rst)
  );

  // ==========================================================================
  // Intake and configuration
  // ==========================================================================

  logic        cfg_load;
  logic [6:0]  cfg_nreg;
  logic [8:0]  cfg_height16;
  logic [7:0]  cfg_w_intra;
  logic [7:0]  cfg_w_inter;
  logic [4:0]  cfg_shift;
  logic [31:0] cfg_threshold;
  logic [15:0] cfg_gain;
  logic        frame_start;
  logic        ctx_load;
  logic [9:0]  act_wb_last;
  logic [6:0]  act_strip_last;
  logic [2:0]  act_last_nrows;

  logic        lb_valid;
  logic [31:0] lb_data;
  logic [3:0]  lb_beat;
  logic [9:0]  lb_bx;
  logic [2:0]  lb_brow;
  logic [6:0]  lb_strip;
  logic [2:0]  lb_nrows;
  logic        lb_last_bx;
  logic        lb_last_brow;
  logic        lb_last_strip;
  logic [11:0] lb_errors;
  scd_ctx_t    lb_ctx;

  scd_intake u_intake (
    .clk            (clk),
    .rst            (rst),
    .rst_port       (rst_port),
    .scan_en        (scan_en),
    .pix_tdata      (pix_tdata),
    .pix_tuser      (pix_tuser),
    .pix_tlast      (pix_tlast),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .res_stall      (res_stall),
    .advance        (advance),
    .act_wb_last    (act_wb_last),
    .act_strip_last (act_strip_last),
    .act_last_nrows (act_last_nrows),
    .cfg_load       (cfg_load),
    .cfg_nreg       (cfg_nreg),
    .cfg_height16   (cfg_height16),
    .cfg_w_intra    (cfg_w_intra),
    .cfg_w_inter    (cfg_w_inter),
    .cfg_shift      (cfg_shift),
    .cfg_threshold  (cfg_threshold),
    .cfg_gain       (cfg_gain),
    .frame_start    (frame_start),
    .ctx_load       (ctx_load),
    .lb_valid       (lb_valid),
    .lb_data        (lb_data),
    .lb_beat        (lb_beat),
    .lb_bx          (lb_bx),
    .lb_brow        (lb_brow),
    .lb_strip       (lb_strip),
    .lb_nrows       (lb_nrows),
    .lb_last_bx     (lb_last_bx),
    .lb_last_brow   (lb_last_brow),
    .lb_last_strip  (lb_last_strip),
    .lb_errors      (lb_errors)
  );

  scd_config u_config (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_load       (cfg_load),
    .cfg_nreg       (cfg_nreg),
    .cfg_height16   (cfg_height16),
    .cfg_w_intra    (cfg_w_intra),
    .cfg_w_inter    (cfg_w_inter),
    .cfg_shift      (cfg_shift),
    .cfg_threshold  (cfg_threshold),
    .cfg_gain       (cfg_gain),
    .frame_start    (frame_start),
    .ctx_load       (ctx_load),
    .act_wb_last    (act_wb_last),
    .act_strip_last (act_strip_last),
    .act_last_nrows (act_last_nrows),
    .lb_ctx         (lb_ctx)
  );

  // ==========================================================================
  // Decimation
  // ==========================================================================

  logic        dw_valid;
  logic [8:0]  dw_pos;
  logic [8:0]  dw_x;
  logic [1:0]  dw_row;
  logic [7:0]  dw_data;
  logic        rr_valid;
  logic [6:0]  rr_region;
  logic [6:0]  rr_strip;
  logic        rr_last;
  scd_ctx_t    rr_ctx;

  scd_decimate u_decimate (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .scan_en       (scan_en),
    .lb_valid      (lb_valid),
    .lb_data       (lb_data),
    .lb_beat       (lb_beat),
    .lb_bx         (lb_bx),
    .lb_brow       (lb_brow),
    .lb_strip      (lb_strip),
    .lb_nrows      (lb_nrows),
    .lb_last_bx    (lb_last_bx),
    .lb_last_brow  (lb_last_brow),
    .lb_last_strip (lb_last_strip),
    .lb_errors     (lb_errors),
    .lb_ctx        (lb_ctx),
    .dw_valid      (dw_valid),
    .dw_pos        (dw_pos),
    .dw_x          (dw_x),
    .dw_row        (dw_row),
    .dw_data       (dw_data),
    .rr_valid      (rr_valid),
    .rr_region     (rr_region),
    .rr_strip      (rr_strip),
    .rr_last       (rr_last),
    .rr_ctx        (rr_ctx)
  );

  // ==========================================================================
  // Intra costing
  // ==========================================================================

  logic        ri_valid;
  logic [6:0]  ri_strip;
  logic [6:0]  ri_region;
  logic        ri_last;
  logic [20:0] ri_sum;

  scd_intra #(
    .INTRA_LANES (INTRA_LANES)
  ) u_intra (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .scan_en       (scan_en),
    .lb_valid      (lb_valid),
    .lb_data       (lb_data),
    .lb_beat       (lb_beat),
    .lb_bx         (lb_bx),
    .lb_brow       (lb_brow),
    .lb_strip      (lb_strip),
    .lb_nrows      (lb_nrows),
    .lb_last_bx    (lb_last_bx),
    .lb_last_brow  (lb_last_brow),
    .lb_last_strip (lb_last_strip),
    .lb_errors     (lb_errors),
    .lb_ctx        (lb_ctx),
    .ri_valid      (ri_valid),
    .ri_strip      (ri_strip),
    .ri_region     (ri_region),
    .ri_last       (ri_last),
    .ri_sum        (ri_sum)
  );

  // ==========================================================================
  // Region search
  // ==========================================================================

  logic        rs_valid;
  logic [6:0]  rs_strip;
  logic [6:0]  rs_region;
  logic        rs_last;
  logic [11:0] rs_sad;
  logic [5:0]  rs_dx;
  logic [4:0]  rs_dy;

  scd_search u_search (
    .clk       (clk),
    .rst       (rst),
    .advance   (advance),
    .scan_en   (scan_en),
    .dw_valid  (dw_valid),
    .dw_pos    (dw_pos),
    .dw_x      (dw_x),
    .dw_row    (dw_row),
    .dw_data   (dw_data),
    .rr_valid  (rr_valid),
    .rr_region (rr_region),
    .rr_strip  (rr_strip),
    .rr_last   (rr_last),
    .rr_ctx    (rr_ctx),
    .rs_valid  (rs_valid),
    .rs_strip  (rs_strip),
    .rs_region (rs_region),
    .rs_last   (rs_last),
    .rs_sad    (rs_sad),
    .rs_dx     (rs_dx),
    .rs_dy     (rs_dy)
  );

  // ==========================================================================
  // Strip logic and results
  // ==========================================================================

  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;
  logic        rec_refresh;

  scd_strip u_strip (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .scan_en       (scan_en),
    .lb_valid      (lb_valid),
    .lb_data       (lb_data),
    .lb_beat       (lb_beat),
    .lb_bx         (lb_bx),
    .lb_brow       (lb_brow),
    .lb_strip      (lb_strip),
    .lb_nrows      (lb_nrows),
    .lb_last_bx    (lb_last_bx),
    .lb_last_brow  (lb_last_brow),
    .lb_last_strip (lb_last_strip),
    .lb_errors     (lb_errors),
    .lb_ctx        (lb_ctx),
    .rs_valid      (rs_valid),
    .rs_strip      (rs_strip),
    .rs_region     (rs_region),
    .rs_last       (rs_last),
    .rs_sad        (rs_sad),
    .rs_dx         (rs_dx),
    .rs_dy         (rs_dy),
    .ri_valid      (ri_valid),
    .ri_strip      (ri_strip),
    .ri_region     (ri_region),
    .ri_last       (ri_last),
    .ri_sum        (ri_sum),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .rec_refresh   (rec_refresh)
  );

  scd_result u_result (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .scan_en       (scan_en),
    .advance       (advance),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .rec_refresh   (rec_refresh),
    .res_tdata     (res_tdata),
    .res_tlast     (res_tlast),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .refresh_pulse (refresh_pulse),
    .res_stall     (res_stall)
  );

  // Scan chains are stitched in the layout, so the RTL ties the outputs low.
  assign scan_out = 16'd0;

endmodule
