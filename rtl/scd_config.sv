// ============================================================================
// scd_config.sv : shadow and active configuration, strip context
// ============================================================================

module scd_config
  import scd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_load,
  input  logic [6:0]  cfg_nreg,
  input  logic [8:0]  cfg_height16,
  input  logic [7:0]  cfg_w_intra,
  input  logic [7:0]  cfg_w_inter,
  input  logic [4:0]  cfg_shift,
  input  logic [31:0] cfg_threshold,
  input  logic [15:0] cfg_gain,

  input  logic        frame_start,
  input  logic        ctx_load,

  output logic [9:0]  act_wb_last,
  output logic [6:0]  act_strip_last,
  output logic [2:0]  act_last_nrows,
  output scd_ctx_t    lb_ctx
);

  // ==========================================================================
  // Derived sizes
  // ==========================================================================

  // Only the bits that can vary are stored. Width and height are range checked
  // before they arrive, so W is a multiple of 64 and H a multiple of 16.
  typedef struct packed {
    logic [6:0]  nreg;
    logic [8:0]  height16;
    logic [6:0]  nstrips;
    logic [6:0]  nreg_last;
    logic [6:0]  strip_last;
    logic [2:0]  last_nrows;
    logic [6:0]  hd_wrap;
    logic [7:0]  w_intra;
    logic [7:0]  w_inter;
    logic [31:0] threshold;
    logic [15:0] gain;
    logic [4:0]  shift;
  } setting_t;

  // Hd - 289 is negative for every legal height and ends in binary 11, so only
  // bits 8:2 are kept (S - 73) and the rest is restored at the ring base update.
  function automatic setting_t derive(
    input logic [6:0]  nreg,
    input logic [8:0]  height16,
    input logic [7:0]  w_intra,
    input logic [7:0]  w_inter,
    input logic [4:0]  shift,
    input logic [31:0] threshold,
    input logic [15:0] gain
  );
    setting_t   setting;
    logic [6:0] strips;

    strips             = height16[8:2] + 7'(height16[1:0] != 2'd0);
    setting.nreg       = nreg;
    setting.height16   = height16;
    setting.nstrips    = strips;
    setting.nreg_last  = nreg - 7'd1;
    setting.strip_last = strips - 7'd1;
    setting.last_nrows = height16[1:0] == 2'd0 ? 3'd4 : {1'b0, height16[1:0]};
    setting.hd_wrap    = strips - 7'd73;
    setting.w_intra    = w_intra;
    setting.w_inter    = w_inter;
    setting.threshold  = threshold;
    setting.gain       = gain;
    setting.shift      = shift;
    return setting;
  endfunction

  // ==========================================================================
  // Shadow configuration
  // ==========================================================================

  setting_t shadow_q;
  logic     gclk_shadow;

  scd_clock_gate u_cg_shadow (
    .clk         (clk),
    .enable      (cfg_load | rst),
    .test_enable (scan_en),
    .gclk        (gclk_shadow)
  );

  always_ff @(posedge gclk_shadow) begin
    if (rst)
      shadow_q <= derive(RESET_WIDTH[12:6], RESET_HEIGHT[12:4], RESET_W_INTRA, RESET_W_INTER,
                         RESET_SHIFT, RESET_THRESHOLD, RESET_GAIN);
    else
      shadow_q <= derive(cfg_nreg, cfg_height16, cfg_w_intra, cfg_w_inter,
                         cfg_shift, cfg_threshold, cfg_gain);
  end

  // ==========================================================================
  // Active configuration
  // ==========================================================================

  typedef struct packed {
    logic [6:0]  nreg;
    logic [6:0]  nstrips;
    logic [7:0]  w_intra;
    logic [7:0]  w_inter;
    logic [31:0] threshold;
    logic [15:0] gain;
    logic [4:0]  shift;
    logic        ref_valid;
    logic [8:0]  base_cur;
    logic [8:0]  base_ref;
    logic [7:0]  frame;
  } context_t;

  context_t   active_q;
  logic [8:0] active_height16_q;
  logic [6:0] active_nreg_last_q;
  logic       have_previous_q;
  logic [7:0] frame_q;
  logic [8:0] base_next_q;
  logic       gclk_active;

  logic       same_size;
  logic [8:0] base_sum;
  logic [9:0] base_wrapped;
  logic [8:0] base_after;

  assign same_size    = shadow_q.nreg == active_q.nreg && shadow_q.height16 == active_height16_q;
  assign base_sum     = base_next_q + {shadow_q.nstrips, 2'b00};
  assign base_wrapped = {1'b0, base_next_q} + {1'b1, shadow_q.hd_wrap, 2'b11};
  assign base_after   = base_wrapped[9] ? base_sum : base_wrapped[8:0];

  scd_clock_gate u_cg_active (
    .clk         (clk),
    .enable      (frame_start | rst),
    .test_enable (scan_en),
    .gclk        (gclk_active)
  );

  always_ff @(posedge gclk_active) begin
    if (rst) begin
      have_previous_q <= 1'b0;
      frame_q         <= 8'd0;
      base_next_q     <= 9'd0;
    end
    else begin
      have_previous_q <= 1'b1;
      frame_q         <= frame_q + 8'd1;
      base_next_q     <= base_after;
    end
  end

  always_ff @(posedge gclk_active) begin
    active_height16_q  <= shadow_q.height16;
    active_nreg_last_q <= shadow_q.nreg_last;
    act_strip_last     <= shadow_q.strip_last;
    act_last_nrows     <= shadow_q.last_nrows;

    active_q.nreg      <= shadow_q.nreg;
    active_q.nstrips   <= shadow_q.nstrips;
    active_q.w_intra   <= shadow_q.w_intra;
    active_q.w_inter   <= shadow_q.w_inter;
    active_q.threshold <= shadow_q.threshold;
    active_q.gain      <= shadow_q.gain;
    active_q.shift     <= shadow_q.shift;
    active_q.ref_valid <= have_previous_q & same_size;
    active_q.base_cur  <= base_next_q;
    active_q.base_ref  <= active_q.base_cur;
    active_q.frame     <= frame_q;
  end

  assign act_wb_last = {active_nreg_last_q, 3'b111};

  // ==========================================================================
  // Context of the luma bus
  // ==========================================================================

  context_t context_q;
  logic     gclk_context;

  scd_clock_gate u_cg_context (
    .clk         (clk),
    .enable      (ctx_load),
    .test_enable (scan_en),
    .gclk        (gclk_context)
  );

  always_ff @(posedge gclk_context) begin
    context_q <= active_q;
  end

  assign lb_ctx.wd        = {context_q.nreg, 2'b00};
  assign lb_ctx.wb        = {context_q.nreg, 3'b000};
  assign lb_ctx.nreg      = context_q.nreg;
  assign lb_ctx.hd        = {context_q.nstrips, 2'b00};
  assign lb_ctx.nstrips   = context_q.nstrips;
  assign lb_ctx.w_intra   = context_q.w_intra;
  assign lb_ctx.w_inter   = context_q.w_inter;
  assign lb_ctx.threshold = context_q.threshold;
  assign lb_ctx.gain      = context_q.gain;
  assign lb_ctx.shift     = context_q.shift;
  assign lb_ctx.ref_valid = context_q.ref_valid;
  assign lb_ctx.base_cur  = context_q.base_cur;
  assign lb_ctx.base_ref  = context_q.base_ref;
  assign lb_ctx.frame     = context_q.frame;

endmodule
