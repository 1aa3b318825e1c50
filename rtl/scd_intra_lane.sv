// ============================================================================
// scd_intra_lane.sv : one intra predictor and its Hadamard SATD
// ============================================================================

module scd_intra_lane #(
  parameter int MODE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,
  input  logic         scan_en,

  input  logic         release_valid,
  input  logic [3:0]   release_beat,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  ref_left,
  input  logic [127:0] ref_top,
  input  logic [7:0]   ref_corner,
  input  logic [7:0]   ref_below,
  input  logic [7:0]   ref_dc,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         residual_valid,
  input  logic [3:0]   residual_beat,
  input  logic [31:0]  residual_data,

  output logic         cost_valid,
  output logic [14:0]  cost
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic predict_valid_q;
  logic pipe_busy;
  logic gclk;

  scd_clock_gate u_cg_lane (
    .clk         (clk),
    .enable      ((advance & (release_valid | predict_valid_q | residual_valid | pipe_busy)) | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst)
      predict_valid_q <= 1'b0;
    else
      predict_valid_q <= release_valid;
  end

  // ==========================================================================
  // Neighbors
  // ==========================================================================

  logic [7:0] left   [8];
  logic [7:0] top    [16];
  logic [2:0] row;
  logic       half;

  always_comb begin
    for (int i = 0; i < 8; i++)
      left[i] = ref_left[8 * i +: 8];
    for (int i = 0; i < 16; i++)
      top[i] = ref_top[8 * i +: 8];
  end

  assign row  = release_beat[3:1];
  assign half = release_beat[0];

  // ==========================================================================
  // Predictor
  // ==========================================================================

  logic [7:0] prediction_q [4];

  if (MODE == 0) begin : gen_planar

    logic [10:0] row_part_q    [4];
    logic [10:0] column_part_q [4];
    logic [10:0] below_part_q;
    logic [7:0]  left_row;
    logic [7:0]  right;

    assign left_row = left[row];
    assign right    = top[8];

    // The weights (7 - x) and (x + 1) split into a constant part per column
    // k and four times the left or the top-right sample for the right half.
    always_ff @(posedge gclk) begin
      for (int k = 0; k < 4; k++) begin
        row_part_q[k]    <= 11'((3 - k) * left_row) + 11'((k + 1) * right)
                            + {1'b0, half ? right : left_row, 2'b00};
        column_part_q[k] <= 11'(top[4 * half + k]) * 11'(3'd7 - row);
      end
      below_part_q <= 11'(ref_below) * (11'(row) + 11'd1);
    end

    always_ff @(posedge gclk) begin
      for (int k = 0; k < 4; k++) begin
        logic [11:0] total;
        total           = 12'(row_part_q[k]) + 12'(column_part_q[k]) + 12'(below_part_q) + 12'd8;
        prediction_q[k] <= 8'(total >> 4);
      end
    end

  end
  else if (MODE == 1) begin : gen_dc

    logic [8:0] edge_q [4];
    logic [9:0] dc_three_q;
    logic [9:0] dc_two_q;
    logic [7:0] dc_q;
    logic       top_row_q;
    logic       left_column_q;

    always_ff @(posedge gclk) begin
      edge_q[0] <= half          ? 9'(top[4]) :
                   (row == 3'd0) ? 9'(left[0]) + 9'(top[0]) : 9'(left[row]);
      for (int k = 1; k < 4; k++)
        edge_q[k] <= 9'(top[4 * half + k]);
      dc_three_q    <= 10'(ref_dc) + {1'b0, ref_dc, 1'b0} + 10'd2;
      dc_two_q      <= {1'b0, ref_dc, 1'b0} + 10'd2;
      dc_q          <= ref_dc;
      top_row_q     <= row == 3'd0;
      left_column_q <= ~half;
    end

    always_ff @(posedge gclk) begin
      for (int k = 0; k < 4; k++) begin
        logic [9:0] total;
        logic [7:0] quarter;
        logic       corner;
        logic       edge_sample;
        corner      = (k == 0) & left_column_q & top_row_q;
        edge_sample = top_row_q | ((k == 0) & left_column_q);
        total       = 10'(edge_q[k]) + (corner ? dc_two_q : dc_three_q);
        quarter     = 8'(total >> 2);
        prediction_q[k] <= edge_sample ? quarter : dc_q;
      end
    end

  end
  else if (MODE == 26) begin : gen_vertical

    logic [7:0]        top_q [4];
    logic signed [8:0] slope_q;
    logic              left_column_q;

    always_ff @(posedge gclk) begin
      for (int k = 0; k < 4; k++)
        top_q[k] <= top[4 * half + k];
      slope_q       <= $signed({1'b0, left[row]}) - $signed({1'b0, ref_corner});
      left_column_q <= ~half;
    end

    always_ff @(posedge gclk) begin
      logic signed [9:0] filtered;
      filtered = $signed({2'b00, top_q[0]}) + 10'(slope_q >>> 1);
      prediction_q[0] <= !left_column_q ? top_q[0] :
                         filtered < 0   ? 8'd0 :
                         filtered > 255 ? 8'd255 : filtered[7:0];
      for (int k = 1; k < 4; k++)
        prediction_q[k] <= top_q[k];
    end

  end
  else if (MODE == 10) begin : gen_horizontal

    logic [7:0]        left_q;
    logic signed [8:0] slope_q [4];
    logic              top_row_q;

    always_ff @(posedge gclk) begin
      left_q <= left[row];
      for (int k = 0; k < 4; k++)
        slope_q[k] <= $signed({1'b0, top[4 * half + k]}) - $signed({1'b0, ref_corner});
      top_row_q <= row == 3'd0;
    end

    always_ff @(posedge gclk) begin
      for (int k = 0; k < 4; k++) begin
        logic signed [9:0] filtered;
        filtered = $signed({2'b00, left_q}) + 10'(slope_q[k] >>> 1);
        prediction_q[k] <= !top_row_q    ? left_q :
                           filtered < 0   ? 8'd0 :
                           filtered > 255 ? 8'd255 : filtered[7:0];
      end
    end

  end
  else if (MODE == 18) begin : gen_diagonal

    logic [7:0] line [15];
    logic [7:0] line_q [4];

    // line[j] is ref[j - 7]: left samples below the corner, then the top row.
    always_comb begin
      for (int j = 0; j < 7; j++)
        line[j] = left[6 - j];
      line[7] = ref_corner;
      for (int j = 8; j < 15; j++)
        line[j] = top[j - 8];
    end

    always_ff @(posedge gclk) begin
      for (int k = 0; k < 4; k++)
        line_q[k] <= line[4'(4 * half) + 4'(k + 7) - 4'(row)];
      prediction_q <= line_q;
    end

  end
  else if (MODE == 2 || MODE == 34) begin : gen_wide

    logic [7:0] line [16];
    logic [7:0] line_q [4];

    // Mode 2 reads p[-1][x + y + 1] and mode 34 p[x + y + 1][-1].
    always_comb begin
      for (int j = 0; j < 16; j++)
        line[j] = (MODE == 34) ? top[j] : (j < 8) ? left[j & 7] : ref_below;
    end

    always_ff @(posedge gclk) begin
      for (int k = 0; k < 4; k++)
        line_q[k] <= line[4'(4 * half) + 4'(k + 1) + 4'(row)];
      prediction_q <= line_q;
    end

  end
  else if (MODE == 22) begin : gen_angle_22

    logic [7:0]        line [12];
    logic [7:0]        base_q  [4];
    logic signed [8:0] step_q  [4];
    logic [4:0]        fraction_q;
    logic [3:0]        start;
    logic [4:0]        fraction;

    // line[j] is ref[j - 3], with ref[-1..-3] projected from the left column
    // by invAngle -630 onto p[-1][1], p[-1][4] and p[-1][6].
    always_comb begin
      line[0] = left[6];
      line[1] = left[4];
      line[2] = left[1];
      line[3] = ref_corner;
      for (int j = 4; j < 12; j++)
        line[j] = top[j - 4];
    end

    // iIdx + 4 and iFact of (y + 1) * -13 for rows 0 to 7
    always_comb begin
      case (row)
        3'd0:    begin start = 4'd3; fraction = 5'd19; end
        3'd1:    begin start = 4'd3; fraction = 5'd6;  end
        3'd2:    begin start = 4'd2; fraction = 5'd25; end
        3'd3:    begin start = 4'd2; fraction = 5'd12; end
        3'd4:    begin start = 4'd1; fraction = 5'd31; end
        3'd5:    begin start = 4'd1; fraction = 5'd18; end
        3'd6:    begin start = 4'd1; fraction = 5'd5;  end
        default: begin start = 4'd0; fraction = 5'd24; end
      endcase
    end

    always_ff @(posedge gclk) begin
      for (int k = 0; k < 4; k++) begin
        logic [3:0] index;
        index      = start + 4'(4 * half) + 4'(k);
        base_q[k] <= line[index];
        step_q[k] <= $signed({1'b0, line[index + 4'd1]}) - $signed({1'b0, line[index]});
      end
      fraction_q <= fraction;
    end

    always_ff @(posedge gclk) begin
      for (int k = 0; k < 4; k++) begin
        logic signed [14:0] total;
        total = $signed({2'b00, base_q[k], 5'd0}) + step_q[k] * $signed({1'b0, fraction_q})
                + 15'sd16;
        prediction_q[k] <= 8'(total >>> 5);
      end
    end

  end

  // ==========================================================================
  // Residual
  // ==========================================================================

  logic                    residual_stage_valid_q;
  logic [3:0]              residual_index_q;
  logic signed [8:0]       residual_q [4];

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++)
      residual_q[k] <= $signed({1'b0, residual_data[8 * k +: 8]}) - $signed({1'b0, prediction_q[k]});
    residual_index_q <= residual_beat;
  end

  always_ff @(posedge gclk) begin
    if (rst)
      residual_stage_valid_q <= 1'b0;
    else
      residual_stage_valid_q <= residual_valid;
  end

  // ==========================================================================
  // Vertical transform
  // ==========================================================================

  // Three delay-feedback butterflies pair rows 4, 2 and 1 apart. Each stage
  // passes its sums at once and its differences DEPTH steps later, so a block
  // leaves every stage as 16 consecutive beats.
  localparam int BUS_BITS = 4 * (9 + 10 + 11 + 12);

  function automatic int bus_offset(input int stage);
    int offset;
    offset = 0;
    for (int s = 0; s < stage; s++)
      offset += 4 * (9 + s);
    return offset;
  endfunction

  wire  [BUS_BITS-1:0] column_bus;
  logic [3:0]          column_valid;
  logic [3:0]          column_index [4];
  logic [2:0]          column_busy;

  for (genvar k = 0; k < 4; k++) begin : gen_residual_bus
    assign column_bus[9 * k +: 9] = residual_q[k];
  end

  assign column_valid[0] = residual_stage_valid_q;
  assign column_index[0] = residual_index_q;

  for (genvar stage = 0; stage < 3; stage++) begin : gen_column
    localparam int DEPTH = 8 >> stage;
    localparam int WIDTH = 9 + stage;
    localparam int SPLIT = 3 - stage;
    localparam int IN    = bus_offset(stage);
    localparam int OUT   = bus_offset(stage + 1);

    logic signed [WIDTH-1:0] value    [4];
    logic signed [WIDTH:0]   delay_q  [DEPTH][4];
    logic [DEPTH-1:0]        pending_q;
    logic                    combine;
    logic                    out_valid;
    logic [3:0]              count_q;
    logic signed [WIDTH:0]   out_q    [4];
    logic                    out_valid_q;
    logic [3:0]              out_index_q;

    assign combine   = column_valid[stage] & column_index[stage][SPLIT];
    assign out_valid = combine | pending_q[DEPTH-1];

    always_comb begin
      for (int k = 0; k < 4; k++)
        value[k] = column_bus[IN + WIDTH * k +: WIDTH];
    end

    always_ff @(posedge gclk) begin
      for (int j = DEPTH - 1; j > 0; j--)
        delay_q[j] <= delay_q[j - 1];
      for (int k = 0; k < 4; k++) begin
        delay_q[0][k] <= combine ? delay_q[DEPTH-1][k] - value[k] : (WIDTH + 1)'(value[k]);
        out_q[k]      <= combine ? delay_q[DEPTH-1][k] + value[k] : delay_q[DEPTH-1][k];
      end
      out_index_q <= count_q;
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        pending_q   <= '0;
        out_valid_q <= 1'b0;
        count_q     <= '0;
      end
      else begin
        pending_q   <= {pending_q[DEPTH-2:0], combine};
        out_valid_q <= out_valid;
        if (out_valid)
          count_q <= count_q + 4'd1;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : gen_out_bus
      assign column_bus[OUT + (WIDTH + 1) * k +: WIDTH + 1] = out_q[k];
    end

    assign column_valid[stage + 1] = out_valid_q;
    assign column_index[stage + 1] = out_index_q;
    assign column_busy[stage]      = (|pending_q) | out_valid_q;

    always_ff @(posedge gclk) begin
      if (!rst)
        assert (!(combine && pending_q[DEPTH-1]))
          else $error("vertical stage %0d: difference overwritten", stage);
    end
  end

  // ==========================================================================
  // Horizontal transform
  // ==========================================================================

  logic signed [11:0] row_value  [4];
  logic signed [11:0] first_q    [4];
  logic signed [12:0] sum_q      [4];
  logic signed [12:0] difference_q [4];
  logic               sum_phase_q;
  logic               difference_phase_q;
  logic signed [12:0] butterfly  [4];
  logic signed [13:0] level_one_q [4];
  logic signed [14:0] level_two_q [4];
  logic               level_one_valid_q;
  logic               level_two_valid_q;

  always_comb begin
    for (int k = 0; k < 4; k++)
      row_value[k] = column_bus[bus_offset(3) + 12 * k +: 12];
  end

  // Beats of one row come in pairs (left half, right half), so the first of
  // the pair is always the beat just before.
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++)
      first_q[k] <= row_value[k];
    if (column_valid[3] && column_index[3][0]) begin
      for (int k = 0; k < 4; k++) begin
        sum_q[k]        <= 13'(first_q[k]) + 13'(row_value[k]);
        difference_q[k] <= 13'(first_q[k]) - 13'(row_value[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      butterfly[k] = sum_phase_q ? sum_q[k] : difference_q[k];
  end

  always_ff @(posedge gclk) begin
    level_one_q[0] <= 14'(butterfly[0]) + 14'(butterfly[1]);
    level_one_q[1] <= 14'(butterfly[0]) - 14'(butterfly[1]);
    level_one_q[2] <= 14'(butterfly[2]) + 14'(butterfly[3]);
    level_one_q[3] <= 14'(butterfly[2]) - 14'(butterfly[3]);
    level_two_q[0] <= 15'(level_one_q[0]) + 15'(level_one_q[2]);
    level_two_q[1] <= 15'(level_one_q[0]) - 15'(level_one_q[2]);
    level_two_q[2] <= 15'(level_one_q[1]) + 15'(level_one_q[3]);
    level_two_q[3] <= 15'(level_one_q[1]) - 15'(level_one_q[3]);
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      sum_phase_q        <= 1'b0;
      difference_phase_q <= 1'b0;
      level_one_valid_q  <= 1'b0;
      level_two_valid_q  <= 1'b0;
    end
    else begin
      sum_phase_q        <= column_valid[3] & column_index[3][0];
      difference_phase_q <= sum_phase_q;
      level_one_valid_q  <= sum_phase_q | difference_phase_q;
      level_two_valid_q  <= level_one_valid_q;
    end
  end

  // ==========================================================================
  // Absolute sum
  // ==========================================================================

  logic [14:0] pair_q [2];
  logic        pair_valid_q;
  logic [16:0] total_q;
  logic [3:0]  total_count_q;
  logic        total_done_q;

  always_ff @(posedge gclk) begin
    for (int p = 0; p < 2; p++) begin
      logic [13:0] magnitude_a;
      logic [13:0] magnitude_b;
      magnitude_a = 14'(level_two_q[2 * p] < 0 ? -level_two_q[2 * p] : level_two_q[2 * p]);
      magnitude_b = 14'(level_two_q[2 * p + 1] < 0 ? -level_two_q[2 * p + 1] : level_two_q[2 * p + 1]);
      pair_q[p] <= 15'(magnitude_a) + 15'(magnitude_b);
    end
  end

  always_ff @(posedge gclk) begin
    if (pair_valid_q)
      total_q <= ((total_count_q == 4'd0) ? 17'd0 : total_q) + 17'(pair_q[0]) + 17'(pair_q[1]);
    if (total_done_q)
      cost <= 15'((18'(total_q) + 18'd2) >> 2);
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      pair_valid_q  <= 1'b0;
      total_count_q <= '0;
      total_done_q  <= 1'b0;
      cost_valid    <= 1'b0;
    end
    else begin
      pair_valid_q  <= level_two_valid_q;
      total_done_q  <= pair_valid_q & (total_count_q == 4'd15);
      cost_valid    <= total_done_q;
      if (pair_valid_q)
        total_count_q <= total_count_q + 4'd1;
    end
  end

  assign pipe_busy = residual_stage_valid_q | (|column_busy) | sum_phase_q | difference_phase_q
                     | level_one_valid_q | level_two_valid_q | pair_valid_q | total_done_q
                     | cost_valid;

endmodule
