// ============================================================================
// scd_pkg.sv : shared types and constants
// ============================================================================

package scd_pkg;

  // ==========================================================================
  // Frame limits
  // ==========================================================================

  localparam int MIN_WIDTH  = 512;
  localparam int MAX_WIDTH  = 7680;
  localparam int MIN_HEIGHT = 128;
  localparam int MAX_HEIGHT = 4320;
  localparam int MAX_STRIPS = 68;

  // ==========================================================================
  // Reference ring
  // ==========================================================================

  localparam int RING_ROWS        = 289;
  localparam int BANKS            = 17;
  localparam int ROWS_PER_BANK    = 17;
  localparam int WORDS_PER_ROW    = 15;
  localparam int SAMPLES_PER_WORD = 32;

  // ==========================================================================
  // Intra and line store
  // ==========================================================================

  localparam int LINE_SUM_BASE   = 240;
  localparam int SUMS_PER_WORD   = 6;
  localparam int REGION_SUM_BITS = 21;

  // ==========================================================================
  // Error counters
  // ==========================================================================

  localparam int ERROR_BITS = 4;

  // ==========================================================================
  // Reset configuration
  // ==========================================================================

  localparam logic [12:0] RESET_WIDTH     = 13'd1920;
  localparam logic [12:0] RESET_HEIGHT    = 13'd1088;
  localparam logic [7:0]  RESET_W_INTRA   = 8'd1;
  localparam logic [7:0]  RESET_W_INTER   = 8'd32;
  localparam logic [4:0]  RESET_SHIFT     = 5'd8;
  localparam logic [31:0] RESET_THRESHOLD = 32'd0;
  localparam logic [15:0] RESET_GAIN      = 16'd256;

  // ==========================================================================
  // Strip context
  // ==========================================================================

  typedef struct packed {
    logic [8:0]  wd;
    logic [9:0]  wb;
    logic [6:0]  nreg;
    logic [8:0]  hd;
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
  } scd_ctx_t;

endpackage
