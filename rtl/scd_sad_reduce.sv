// ============================================================================
// scd_sad_reduce.sv : best offset over the SAD array
// ============================================================================

module scd_sad_reduce
  import scd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        advance,
  input  logic                        scan_en,

  input  logic                        group_done,
  input  logic [2:0]                  group,
  input  logic [6:0]                  strip,
  input  logic [6:0]                  region,
  input  logic                        last,
  input  logic [4:0]                  rotation,
  input  logic [BANKS-1:0][11:0]      sums,
  output logic                        shadow_shift,

  output logic                        rs_valid,
  output logic [6:0]                  rs_strip,
  output logic [6:0]                  rs_region,
  output logic                        rs_last,
  output logic [11:0]                 rs_sad,
  output logic [5:0]                  rs_dx,
  output logic [4:0]                  rs_dy
);

  typedef struct packed {
    logic [11:0] sad;
    logic [4:0]  rank;
  } candidate_t;

  typedef struct packed {
    logic [11:0] sad;
    logic [5:0]  distance;
    logic [4:0]  dy_biased;
    logic [5:0]  dx_biased;
  } key_t;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic readout_q;
  logic input_valid_q;
  logic stage_a_valid_q;
  logic stage_b_valid_q;
  logic busy;
  logic gclk_reduce;

  assign busy = group_done
              | readout_q
              | input_valid_q
              | stage_a_valid_q
              | stage_b_valid_q
              | rs_valid;

  scd_clock_gate u_cg_reduce (
    .clk         (clk),
    .enable      ((advance & busy) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_reduce)
  );

  // ==========================================================================
  // Readout sequence
  // ==========================================================================

  logic [2:0] column_q;
  logic [2:0] group_q;

  always_ff @(posedge gclk_reduce) begin
    if (rst) begin
      readout_q <= 1'b0;
      column_q  <= '0;
    end
    else if (group_done) begin
      readout_q <= 1'b1;
      column_q  <= '0;
    end
    else if (readout_q) begin
      readout_q <= (column_q != 3'd7);
      column_q  <= column_q + 3'd1;
    end
  end

  always_ff @(posedge gclk_reduce) begin
    if (group_done)
      group_q <= group;
  end

  assign shadow_shift = readout_q;

  // ==========================================================================
  // Region context and offset ranks
  // ==========================================================================

  // The rank orders the dy of one bank as 0, -1, +1, -2, +2 and so on, which
  // is the key order among candidates that share dx.
  logic [6:0]             strip_q;
  logic [6:0]             region_q;
  logic                   last_q;
  logic [BANKS-1:0][4:0]  rank_q;

  always_ff @(posedge gclk_reduce) begin
    if (group_done && (group == 3'd0)) begin
      strip_q  <= strip;
      region_q <= region;
      last_q   <= last;
      for (int b = 0; b < BANKS; b++) begin
        logic [5:0] position;
        position = 6'(b) - 6'(rotation);
        if (position[5])
          position = position + 6'(BANKS);
        if (position >= 6'd8)
          rank_q[b] <= 5'(2 * position - 6'd16);
        else
          rank_q[b] <= 5'(6'd15 - 2 * position);
      end
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  // The column sums come from rows spread over the die, so they are
  // registered here before the first compare.
  logic [BANKS-1:0][11:0] sums_q;
  logic [2:0]             input_column_q;
  logic [2:0]             input_group_q;

  always_ff @(posedge gclk_reduce) begin
    if (rst)
      input_valid_q <= 1'b0;
    else
      input_valid_q <= readout_q;
  end

  always_ff @(posedge gclk_reduce) begin
    sums_q         <= sums;
    input_column_q <= column_q;
    input_group_q  <= group_q;
  end

  // ==========================================================================
  // Minimum tree over the banks
  // ==========================================================================

  function automatic candidate_t smaller(candidate_t a, candidate_t b);
    return (b < a) ? b : a;
  endfunction

  candidate_t [BANKS-1:0] level_0;
  candidate_t [8:0]       level_1;
  candidate_t [4:0]       level_2;
  candidate_t [2:0]       level_3;
  candidate_t [1:0]       level_4;
  candidate_t [4:0]       stage_a_q;
  candidate_t [1:0]       stage_b_q;
  logic [2:0]             stage_a_column_q;
  logic [2:0]             stage_b_column_q;
  logic [2:0]             stage_a_group_q;
  logic [2:0]             stage_b_group_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      level_0[b] = '{sad: sums_q[b], rank: rank_q[b]};
    for (int n = 0; n < 8; n++)
      level_1[n] = smaller(level_0[2 * n], level_0[2 * n + 1]);
    level_1[8] = level_0[16];
    for (int n = 0; n < 4; n++)
      level_2[n] = smaller(level_1[2 * n], level_1[2 * n + 1]);
    level_2[4] = level_1[8];
  end

  always_ff @(posedge gclk_reduce) begin
    if (rst)
      stage_a_valid_q <= 1'b0;
    else
      stage_a_valid_q <= input_valid_q;
  end

  always_ff @(posedge gclk_reduce) begin
    stage_a_q        <= level_2;
    stage_a_column_q <= input_column_q;
    stage_a_group_q  <= input_group_q;
  end

  always_comb begin
    level_3[0] = smaller(stage_a_q[0], stage_a_q[1]);
    level_3[1] = smaller(stage_a_q[2], stage_a_q[3]);
    level_3[2] = stage_a_q[4];
    level_4[0] = smaller(level_3[0], level_3[1]);
    level_4[1] = level_3[2];
  end

  // stage_b_valid_q has no reset of its own. The internal reset opens this
  // clock gate and clears stage_a_valid_q at its first edge, so the flag is
  // low from the second edge, well inside the minimum reset.
  always_ff @(posedge gclk_reduce) begin
    stage_b_valid_q  <= stage_a_valid_q;
    stage_b_q        <= level_4;
    stage_b_column_q <= stage_a_column_q;
    stage_b_group_q  <= stage_a_group_q;
  end

  // ==========================================================================
  // Best key over the region
  // ==========================================================================

  candidate_t  winner;
  logic [4:0]  dy_magnitude;
  logic [4:0]  dy_biased;
  logic [5:0]  dx_biased;
  logic [5:0]  dx_magnitude;
  key_t        key;
  key_t        best_q;
  logic        first_candidate;
  logic        final_candidate;

  always_comb begin
    winner       = smaller(stage_b_q[0], stage_b_q[1]);
    dy_magnitude = (winner.rank + 5'd1) >> 1;
    dy_biased    = winner.rank[0] ? 5'd8 - dy_magnitude : 5'd8 + dy_magnitude;
    dx_biased    = {stage_b_group_q, stage_b_column_q};
    dx_magnitude = dx_biased[5] ? {1'b0, dx_biased[4:0]} : 6'd32 - dx_biased;
    key          = '{sad:       winner.sad,
                     distance:  dx_magnitude + 6'(dy_magnitude),
                     dy_biased: dy_biased,
                     dx_biased: dx_biased};
  end

  assign first_candidate = (stage_b_group_q == 3'd0) && (stage_b_column_q == 3'd0);
  assign final_candidate = (stage_b_group_q == 3'd7) && (stage_b_column_q == 3'd7);

  always_ff @(posedge gclk_reduce) begin
    if (stage_b_valid_q && (first_candidate || (key < best_q)))
      best_q <= key;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  key_t final_key;
  // verilator lint_on UNUSEDSIGNAL

  assign final_key = (key < best_q) ? key : best_q;

  always_ff @(posedge gclk_reduce) begin
    if (rst)
      rs_valid <= 1'b0;
    else
      rs_valid <= stage_b_valid_q & final_candidate;
  end

  always_ff @(posedge gclk_reduce) begin
    if (stage_b_valid_q && final_candidate) begin
      rs_strip  <= strip_q;
      rs_region <= region_q;
      rs_last   <= last_q;
      rs_sad    <= final_key.sad;
      rs_dx     <= final_key.dx_biased - 6'd32;
      rs_dy     <= final_key.dy_biased - 5'd8;
    end
  end

endmodule
