// ============================================================================
// scd_sad_window.sv : reference window of one bank
// ============================================================================

module scd_sad_window (
  input  logic              clk,
  input  logic              rst,
  input  logic              advance,
  input  logic              scan_en,
  input  logic              array_busy,

  input  logic [31:0][7:0]  word,
  input  logic              load_high,
  input  logic              load_source,
  input  logic [3:0]        offset,
  output logic [3:0][7:0]   current,
  output logic [10:0][7:0]  source,

  input  logic              load_window,
  input  logic [1:0]        fill,
  input  logic              use_top,
  input  logic              use_bottom,
  input  logic [10:0][7:0]  top_bus,
  input  logic [10:0][7:0]  bottom_bus,
  output logic [7:0][7:0]   window
);

  localparam logic [1:0] FILL_FOUR  = 2'd1;
  localparam logic [1:0] FILL_EIGHT = 2'd2;
  localparam logic [1:0] FILL_ALL   = 2'd3;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic gclk_high;
  logic gclk_source;
  logic gclk_window;

  scd_clock_gate u_cg_high (
    .clk         (clk),
    .enable      ((advance & load_high) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_high)
  );

  scd_clock_gate u_cg_source (
    .clk         (clk),
    .enable      ((advance & load_source) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_source)
  );

  scd_clock_gate u_cg_window (
    .clk         (clk),
    .enable      ((advance & array_busy) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_window)
  );

  // ==========================================================================
  // Alignment
  // ==========================================================================

  // The span is eight copies of column 0, the low word and the first seven
  // samples of the high word. Offsets 0 and 1 serve the left column clamp.
  logic [6:0][7:0]  high_q;
  logic [46:0][7:0] span;
  logic [10:0][7:0] aligned;
  logic [3:0]       offset_q;

  // Local copy of the offset, so the barrel selects do not hang on one net
  always_ff @(posedge gclk_window) begin
    offset_q <= offset;
  end

  always_ff @(posedge gclk_high) begin
    high_q <= word[6:0];
  end

  assign span = {high_q, word, {8{word[0]}}};

  always_comb begin
    aligned = '0;
    for (int a = 0; a < 10; a++) begin
      if (offset_q == 4'(a))
        aligned = span[4 * a +: 11];
    end
  end

  assign current = aligned[3:0];

  always_ff @(posedge gclk_source) begin
    source <= aligned;
  end

  // ==========================================================================
  // Source select and column fill
  // ==========================================================================

  logic [10:0][7:0] selected;
  logic [10:0][7:0] filled;

  always_comb begin
    if (use_top)
      selected = top_bus;
    else if (use_bottom)
      selected = bottom_bus;
    else
      selected = source;
  end

  always_comb begin
    for (int m = 0; m < 11; m++) begin
      if ((fill == FILL_ALL) || ((fill == FILL_FOUR) && (m >= 4)))
        filled[m] = selected[3];
      else if ((fill == FILL_EIGHT) && (m >= 8))
        filled[m] = selected[7];
      else
        filled[m] = selected[m];
    end
  end

  // ==========================================================================
  // Window shift register
  // ==========================================================================

  logic [10:0][7:0] window_q;

  always_ff @(posedge gclk_window) begin
    if (load_window)
      window_q <= filled;
    else
      window_q <= {8'd0, window_q[10:1]};
  end

  assign window = window_q[7:0];

endmodule
