// ============================================================================
// scd_intra_ref.sv : intra neighbors, substitution and block release
// ============================================================================

module scd_intra_ref (
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,
  input  logic         scan_en,

  input  logic         lb_valid,
  input  logic [31:0]  lb_data,
  input  logic [3:0]   lb_beat,
  input  logic [9:0]   lb_bx,
  input  logic [2:0]   lb_brow,
  input  logic [6:0]   lb_strip,
  input  logic         lb_last_bx,
  input  logic         lb_last_brow,

  input  logic         top_valid,
  input  logic [127:0] top_samples,
  input  logic [7:0]   corner_sample,

  output logic         release_valid,
  output logic [3:0]   release_beat,
  output logic [63:0]  ref_left,
  output logic [127:0] ref_top,
  output logic [7:0]   ref_corner,
  output logic [7:0]   ref_below,
  output logic [7:0]   ref_dc,

  output logic         residual_valid,
  output logic [3:0]   residual_beat,
  output logic [31:0]  residual_data,

  output logic         block_valid,
  output logic [19:0]  block_info
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic       release_active_q;
  logic       sum_pending_q;
  logic       data_valid_q;
  logic       gclk;
  logic       gate_enable;

  assign gate_enable = (advance & (lb_valid | top_valid | release_active_q | sum_pending_q
                                   | release_valid | data_valid_q | residual_valid
                                   | block_valid))
                       | rst;

  scd_clock_gate u_cg_ref (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Block buffer and right column
  // ==========================================================================

  logic [31:0] beat_buffer_q [16];
  logic [7:0]  right_column_q [8];

  always_ff @(posedge gclk) begin
    if (lb_valid) begin
      beat_buffer_q[lb_beat] <= lb_data;
      if (lb_beat[0])
        right_column_q[lb_beat[3:1]] <= lb_data[31:24];
    end
  end

  // ==========================================================================
  // Pending block at its first beat
  // ==========================================================================

  logic [7:0]  left_q [8];
  logic        left_available_q;
  logic        top_available_q;
  logic        right_available_q;
  logic [19:0] info_q;
  logic        first_beat;

  assign first_beat = lb_valid & (lb_beat == 4'd0);

  always_ff @(posedge gclk) begin
    if (first_beat) begin
      left_q            <= right_column_q;
      left_available_q  <= lb_bx != 10'd0;
      top_available_q   <= (lb_strip != 7'd0) | (lb_brow != 3'd0);
      right_available_q <= ((lb_strip != 7'd0) | (lb_brow != 3'd0)) & ~lb_last_bx;
      info_q            <= {lb_strip, lb_last_brow, lb_brow == 3'd0, lb_last_bx, lb_bx[9:3], lb_bx[2:0]};
    end
  end

  // ==========================================================================
  // Reference substitution
  // ==========================================================================

  logic [7:0] top_raw      [16];
  logic [7:0] left_next    [8];
  logic [7:0] top_next     [16];
  logic [7:0] corner_next;
  logic [7:0] below_next;
  logic [7:0] fill_left;
  logic [7:0] fill_top;

  // Only whole runs of neighbors are missing here, so the substitution of
  // H.265 section 8.4.4.2.2 reduces to a copy of L[0], L[7], T[0] or T[7].
  always_comb begin
    for (int i = 0; i < 16; i++)
      top_raw[i] = top_samples[8 * i +: 8];

    fill_left = top_available_q ? top_raw[0] : 8'd128;
    fill_top  = left_available_q ? left_q[0] : 8'd128;

    for (int i = 0; i < 8; i++) begin
      left_next[i]    = left_available_q ? left_q[i] : fill_left;
      top_next[i]     = top_available_q ? top_raw[i] : fill_top;
      top_next[8 + i] = right_available_q ? top_raw[8 + i] :
                        top_available_q   ? top_raw[7] : fill_top;
    end

    below_next  = left_available_q ? left_q[7] : fill_left;
    corner_next = (left_available_q & top_available_q) ? corner_sample :
                  left_available_q ? left_q[0] : fill_left;
  end

  // ==========================================================================
  // DC value
  // ==========================================================================

  logic [10:0] top_sum_d;
  logic [10:0] left_sum_d;
  logic [10:0] top_sum_q;
  logic [10:0] left_sum_q;
  logic [7:0]  dc_q;

  always_comb begin
    top_sum_d  = '0;
    left_sum_d = '0;
    for (int i = 0; i < 8; i++) begin
      top_sum_d  = top_sum_d + 11'(top_next[i]);
      left_sum_d = left_sum_d + 11'(left_next[i]);
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] dc_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign dc_total = 12'(top_sum_q) + 12'(left_sum_q) + 12'd8;

  always_ff @(posedge gclk) begin
    if (top_valid) begin
      top_sum_q  <= top_sum_d;
      left_sum_q <= left_sum_d;
    end
    if (sum_pending_q)
      dc_q <= dc_total[11:4];
  end

  always_ff @(posedge gclk) begin
    if (rst)
      sum_pending_q <= 1'b0;
    else
      sum_pending_q <= top_valid;
  end

  // ==========================================================================
  // Block release
  // ==========================================================================

  logic [3:0] release_index_q;
  logic       release_start;

  // A block leaves only once all 16 beats are in, so the lanes always see 16
  // consecutive beats. The next block cannot finish before this one has left.
  assign release_start = lb_valid & (lb_beat == 4'd15);

  always_ff @(posedge gclk) begin
    if (rst) begin
      release_active_q <= 1'b0;
      release_index_q  <= '0;
      release_valid    <= 1'b0;
      block_valid      <= 1'b0;
    end
    else begin
      release_valid <= release_active_q;
      block_valid   <= release_active_q & (release_index_q == 4'd0);
      if (release_start) begin
        release_active_q <= 1'b1;
        release_index_q  <= '0;
      end
      else if (release_active_q) begin
        release_active_q <= release_index_q != 4'd15;
        release_index_q  <= release_index_q + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Release registers
  // ==========================================================================

  logic [31:0] data_q;
  logic [31:0] delayed_data_q;
  logic [3:0]  delayed_beat_q;

  always_ff @(posedge gclk) begin
    release_beat   <= release_index_q;
    data_q         <= beat_buffer_q[release_index_q];
    delayed_beat_q <= release_beat;
    delayed_data_q <= data_q;
    residual_beat  <= delayed_beat_q;
    residual_data  <= delayed_data_q;
  end

  always_ff @(posedge gclk) begin
    if (release_active_q && release_index_q == 4'd0) begin
      for (int i = 0; i < 8; i++) begin
        ref_left[8 * i +: 8]     <= left_next[i];
        ref_top[8 * i +: 8]      <= top_next[i];
        ref_top[64 + 8 * i +: 8] <= top_next[8 + i];
      end
      ref_corner <= corner_next;
      ref_below  <= below_next;
      ref_dc     <= dc_q;
      block_info <= info_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      data_valid_q   <= 1'b0;
      residual_valid <= 1'b0;
    end
    else begin
      data_valid_q   <= release_valid;
      residual_valid <= data_valid_q;
    end
  end

  // ==========================================================================
  // Contract checks
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (!(release_start && release_active_q && release_index_q != 4'd15))
        else $error("block complete before the previous block has left");
      assert (!(release_active_q && release_index_q == 4'd0 && sum_pending_q))
        else $error("block released before its DC value is ready");
    end
  end

endmodule
