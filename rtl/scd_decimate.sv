// ============================================================================
// scd_decimate.sv : block sums, half sums and decimated means
// ============================================================================

module scd_decimate
  import scd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        scan_en,

  // verilator lint_off UNUSEDSIGNAL
  input  logic        lb_valid,
  input  logic [31:0] lb_data,
  input  logic [3:0]  lb_beat,
  input  logic [9:0]  lb_bx,
  input  logic [2:0]  lb_brow,
  input  logic [6:0]  lb_strip,
  input  logic [2:0]  lb_nrows,
  input  logic        lb_last_bx,
  input  logic        lb_last_brow,
  input  logic        lb_last_strip,
  input  logic [11:0] lb_errors,
  input  scd_ctx_t    lb_ctx,
  // verilator lint_on UNUSEDSIGNAL

  output logic        dw_valid,
  output logic [8:0]  dw_pos,
  output logic [8:0]  dw_x,
  output logic [1:0]  dw_row,
  output logic [7:0]  dw_data,

  output logic        rr_valid,
  output logic [6:0]  rr_region,
  output logic [6:0]  rr_strip,
  output logic        rr_last,
  output scd_ctx_t    rr_ctx
);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic beat_valid_q;
  logic pair_done_q;
  logic read_q;
  logic busy;
  logic gclk_decimate;

  assign busy = lb_valid
              | beat_valid_q
              | pair_done_q
              | read_q
              | dw_valid
              | rr_valid;

  scd_clock_gate u_cg_decimate (
    .clk         (clk),
    .enable      ((advance & busy) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_decimate)
  );

  // The strip context and ring base load on the first beat of block rows 0
  // and 1 only, so these registers get a gate of their own.
  logic strip_start;
  logic gclk_context;

  assign strip_start = lb_valid
                     & (lb_brow[2:1] == 2'd0)
                     & (lb_bx == 10'd0)
                     & (lb_beat == 4'd0);

  scd_clock_gate u_cg_context (
    .clk         (clk),
    .enable      (advance & strip_start),
    .test_enable (scan_en),
    .gclk        (gclk_context)
  );

  // ==========================================================================
  // Strip context and ring position
  // ==========================================================================

  // The sum is taken in block row 0 and the emission fields only in block
  // row 1, well after the previous strip's last copies have left.
  logic [9:0] position_sum_q;
  logic [8:0] strip_position_q;
  scd_ctx_t   context_q;

  always_ff @(posedge gclk_context) begin
    if (!lb_brow[0]) begin
      position_sum_q <= {1'b0, lb_ctx.base_cur} + {1'b0, lb_strip, 2'b00};
    end
    else begin
      context_q <= lb_ctx;
      if (position_sum_q >= 10'(RING_ROWS))
        strip_position_q <= 9'(position_sum_q - 10'(RING_ROWS));
      else
        strip_position_q <= position_sum_q[8:0];
    end
  end

  // ==========================================================================
  // Beat sum
  // ==========================================================================

  logic [9:0] beat_sum_q;
  logic       pair_first_q;
  logic       pair_last_q;
  logic       even_row_q;

  always_ff @(posedge gclk_decimate) begin
    if (rst)
      beat_valid_q <= 1'b0;
    else
      beat_valid_q <= lb_valid;
  end

  always_ff @(posedge gclk_decimate) begin
    beat_sum_q   <= (10'(lb_data[7:0]) + 10'(lb_data[15:8]))
                  + (10'(lb_data[23:16]) + 10'(lb_data[31:24]));
    pair_first_q <= !lb_bx[0] && (lb_beat == 4'd0);
    pair_last_q  <= lb_bx[0] && (lb_beat == 4'd15);
    even_row_q   <= !lb_brow[0];
  end

  // ==========================================================================
  // Column pair fields
  // ==========================================================================

  // Loaded with the last beat of each column pair and stable for the next
  // 32 beats, which covers the mean, its copies and the region event.
  logic [8:0] column_q;
  logic [1:0] row_q;
  logic       odd_row_q;
  logic       last_brow_q;
  logic       last_bx_q;
  logic [6:0] strip_q;

  always_ff @(posedge gclk_decimate) begin
    if (lb_valid && lb_bx[0] && (lb_beat == 4'd15)) begin
      column_q    <= lb_bx[9:1];
      row_q       <= lb_brow[2:1];
      odd_row_q   <= lb_brow[0];
      last_brow_q <= lb_last_brow;
      last_bx_q   <= lb_last_bx;
      strip_q     <= lb_strip;
    end
  end

  // ==========================================================================
  // 16x8 accumulator
  // ==========================================================================

  // The rounding constant 128 is added when an even block row starts its
  // pair, so the stored half sum already holds it and the mean needs no
  // third operand.
  logic [15:0] pair_sum_q;
  logic [15:0] pair_base;

  assign pair_base = pair_first_q ? (even_row_q ? 16'd128 : 16'd0) : pair_sum_q;

  always_ff @(posedge gclk_decimate) begin
    if (beat_valid_q)
      pair_sum_q <= pair_base + 16'(beat_sum_q);
  end

  always_ff @(posedge gclk_decimate) begin
    if (rst)
      pair_done_q <= 1'b0;
    else
      pair_done_q <= beat_valid_q & pair_last_q;
  end

  // ==========================================================================
  // Half-sum macro
  // ==========================================================================

  // Every even-row column writes its word, with the new sum shifted in at
  // the top. Only the write of lane 3 leaves all four lanes correct, and it
  // comes before any read of that word.
  logic        read_issue;
  logic        write_issue;
  logic        sram_ce;
  logic [6:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic [47:0] upper_lanes_q;
  logic [1:0]  read_lane_q;
  logic [15:0] upper_half_q;

  assign read_issue  = lb_valid & lb_brow[0] & !lb_bx[0] & (lb_beat == 4'd0);
  assign write_issue = pair_done_q & !odd_row_q;
  assign sram_ce     = read_issue | write_issue;
  assign sram_addr   = write_issue ? column_q[8:2] : lb_bx[9:3];
  assign sram_wdata  = {pair_sum_q, upper_lanes_q};

  scd_sram_128x64 u_half_sums (
    .clk   (gclk_decimate),
    .ce    (sram_ce),
    .we    (write_issue),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  always_ff @(posedge gclk_decimate) begin
    if (rst)
      read_q <= 1'b0;
    else
      read_q <= read_issue;
  end

  always_ff @(posedge gclk_decimate) begin
    if (write_issue)
      upper_lanes_q <= sram_wdata[63:16];
    if (read_issue)
      read_lane_q <= lb_bx[2:1];
    if (read_q)
      upper_half_q <= sram_rdata[16 * read_lane_q +: 16];
  end

  // ==========================================================================
  // Mean and row emission
  // ==========================================================================

  // A short strip repeats its last real row down to row 3, one emission a
  // cycle after the mean, each with its own row and ring position.
  logic [7:0]  mean;
  logic        emit_mean;
  logic        emit_copy;
  logic [1:0]  next_row;
  logic [9:0]  mean_position;

  assign mean          = 8'((pair_sum_q + upper_half_q) >> 8);
  assign emit_mean     = pair_done_q & odd_row_q;
  assign emit_copy     = dw_valid & last_brow_q & (dw_row != 2'd3);
  assign next_row      = emit_mean ? row_q : dw_row + 2'd1;
  assign mean_position = {1'b0, strip_position_q} + {8'd0, row_q};

  always_ff @(posedge gclk_decimate) begin
    if (rst) begin
      dw_valid <= 1'b0;
      rr_valid <= 1'b0;
    end
    else begin
      dw_valid <= emit_mean | emit_copy;
      rr_valid <= (emit_mean | emit_copy)
                & last_brow_q
                & (next_row == 2'd3)
                & (column_q[1:0] == 2'd3);
    end
  end

  always_ff @(posedge gclk_decimate) begin
    if (emit_mean) begin
      dw_data <= mean;
      dw_row  <= row_q;
      if (mean_position >= 10'(RING_ROWS))
        dw_pos <= 9'(mean_position - 10'(RING_ROWS));
      else
        dw_pos <= mean_position[8:0];
    end
    else if (emit_copy) begin
      dw_row <= next_row;
      if (dw_pos == 9'(RING_ROWS - 1))
        dw_pos <= 9'd0;
      else
        dw_pos <= dw_pos + 9'd1;
    end
  end

  // ==========================================================================
  // Held outputs
  // ==========================================================================

  assign dw_x      = column_q;
  assign rr_region = column_q[8:2];
  assign rr_strip  = strip_q;
  assign rr_last   = last_bx_q;
  assign rr_ctx    = context_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge gclk_decimate) begin
    if (!rst) begin
      assert (!(read_issue && write_issue))
        else $error("half-sum macro read and write in one cycle");
      assert (!(emit_mean && emit_copy))
        else $error("new mean while copies are still emitted");
    end
  end

endmodule
