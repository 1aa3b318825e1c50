// ============================================================================
// scd_sad_row.sv : eight SAD units of one bank row
// ============================================================================

module scd_sad_row (
  input  logic              clk,
  input  logic              rst,
  input  logic              advance,
  input  logic              scan_en,
  input  logic              array_busy,

  input  logic [7:0]        current,
  input  logic [7:0][7:0]   window,

  input  logic              term_first,
  input  logic              term_step,
  input  logic              shadow_load,
  input  logic              shadow_shift,

  input  logic [7:0][11:0]  carry_in,
  output logic [7:0][11:0]  carry_out,
  output logic [11:0]       sum
);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic gclk_row;
  logic gclk_shadow;

  scd_clock_gate u_cg_row (
    .clk         (clk),
    .enable      ((advance & array_busy) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_row)
  );

  scd_clock_gate u_cg_shadow (
    .clk         (clk),
    .enable      ((advance & (shadow_load | shadow_shift)) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_shadow)
  );

  // ==========================================================================
  // Absolute differences
  // ==========================================================================

  logic [7:0]       current_q;
  logic [7:0][7:0]  difference_q;
  logic             term_first_q;
  logic             term_step_q;

  always_ff @(posedge gclk_row) begin
    current_q    <= current;
    term_first_q <= term_first;
    term_step_q  <= term_step;
  end

  // The differences are kept as complements, which the adders take from the
  // QN pins without an inverter.
  logic [7:0][7:0]  difference_n_q;

  always_ff @(posedge gclk_row) begin
    for (int c = 0; c < 8; c++) begin
      if (current_q >= window[c])
        difference_n_q[c] <= ~(current_q - window[c]);
      else
        difference_n_q[c] <= ~(window[c] - current_q);
    end
  end

  assign difference_q = ~difference_n_q;

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // At the first term of a row step every accumulator takes the sum of the
  // previous bank, because the offset it serves has moved one bank along.
  logic [7:0][11:0] accumulator_q;
  logic [7:0][11:0] accumulator_next;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      if (term_first_q)
        accumulator_next[c] = 12'(difference_q[c]);
      else if (term_step_q)
        accumulator_next[c] = carry_in[c] + 12'(difference_q[c]);
      else
        accumulator_next[c] = accumulator_q[c] + 12'(difference_q[c]);
    end
  end

  // Complement held, as for the differences
  logic [7:0][11:0] accumulator_n_q;

  always_ff @(posedge gclk_row) begin
    accumulator_n_q <= ~accumulator_next;
  end

  assign accumulator_q = ~accumulator_n_q;

  assign carry_out = accumulator_q;

  // ==========================================================================
  // Shadow shift register
  // ==========================================================================

  // Odd entries hold the complement, so that a shift goes from the QN pin of
  // one flop to the D pin of the next without an inverter.
  localparam logic [7:0][11:0] SHADOW_FLIP = {4{12'hFFF, 12'h000}};

  logic [7:0][11:0] shadow_q;
  logic [7:0][11:0] shadow_value;

  assign shadow_value = shadow_q ^ SHADOW_FLIP;

  always_ff @(posedge gclk_shadow) begin
    if (shadow_load)
      shadow_q <= accumulator_next ^ SHADOW_FLIP;
    else
      shadow_q <= {12'd0, shadow_value[7:1]} ^ SHADOW_FLIP;
  end

  assign sum = shadow_q[0];

endmodule
