// ============================================================================
// scd_strip.sv : region pairing, strip sums, refresh and budget
// ============================================================================

module scd_strip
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

  input  logic        rs_valid,
  input  logic [6:0]  rs_strip,
  input  logic [6:0]  rs_region,
  input  logic        rs_last,
  input  logic [11:0] rs_sad,
  input  logic [5:0]  rs_dx,
  input  logic [4:0]  rs_dy,

  // verilator lint_off UNUSEDSIGNAL
  input  logic        ri_valid,
  input  logic [6:0]  ri_strip,
  input  logic [6:0]  ri_region,
  input  logic        ri_last,
  input  logic [20:0] ri_sum,
  // verilator lint_on UNUSEDSIGNAL

  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        rec_last,
  output logic        rec_refresh
);

  localparam int SEARCH_DEPTH = 2;
  localparam int INTRA_DEPTH  = 4;
  localparam int FINISH_STEPS = 9;

  typedef struct packed {
    logic [6:0]  strip;
    logic        last_strip;
    logic [7:0]  frame;
    logic        ref_valid;
    logic [7:0]  w_intra;
    logic [7:0]  w_inter;
    logic [31:0] threshold;
    logic [15:0] gain;
    logic [4:0]  shift;
  } strip_info_t;

  typedef struct packed {
    logic [6:0]  strip;
    logic [6:0]  region;
    logic        last;
    logic [11:0] sad;
    logic [5:0]  dx;
    logic [4:0]  dy;
  } search_entry_t;

  // ==========================================================================
  // Strip boundaries on the beat bus
  // ==========================================================================

  logic strip_first;
  logic strip_final;

  assign strip_first = lb_valid
                     & (lb_brow == 3'd0)
                     & (lb_bx == 10'd0)
                     & (lb_beat == 4'd0);
  assign strip_final = lb_valid
                     & lb_last_brow
                     & lb_last_bx
                     & (lb_beat == 4'd15);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic [1:0]              search_count_q;
  logic [2:0]              intra_count_q;
  logic [FINISH_STEPS-1:0] finish_q;
  logic                    ring_turning_q;
  logic                    pair_ready;
  logic                    busy;
  logic                    gclk_strip;
  logic                    gclk_info;

  assign pair_ready = (search_count_q != 2'd0) & (intra_count_q != 3'd0);

  // Waiting FIFO entries do not keep the clock running, only arrivals, a
  // pair that can be formed, the finishing steps, the turning cost ring and
  // a pending record.
  assign busy = strip_first
              | strip_final
              | rs_valid
              | ri_valid
              | pair_ready
              | (|finish_q)
              | ring_turning_q
              | rec_valid;

  scd_clock_gate u_cg_strip (
    .clk         (clk),
    .enable      ((advance & busy) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_strip)
  );

  scd_clock_gate u_cg_info (
    .clk         (clk),
    .enable      (advance & (strip_first | strip_final)),
    .test_enable (scan_en),
    .gclk        (gclk_info)
  );

  // ==========================================================================
  // Strip context FIFO
  // ==========================================================================

  strip_info_t info_q [2];
  logic [11:0] errors_q [2];
  logic        info_write_q;
  logic        info_read_q;
  logic [1:0]  info_count_q;
  logic        info_pop;
  strip_info_t info;
  logic [11:0] errors;

  // The strip that ends is the one most recently pushed.
  always_ff @(posedge gclk_info) begin
    if (strip_first) begin
      info_q[info_write_q] <= '{
        strip:      lb_strip,
        last_strip: lb_last_strip,
        frame:      lb_ctx.frame,
        ref_valid:  lb_ctx.ref_valid,
        w_intra:    lb_ctx.w_intra,
        w_inter:    lb_ctx.w_inter,
        threshold:  lb_ctx.threshold,
        gain:       lb_ctx.gain,
        shift:      lb_ctx.shift
      };
    end
    if (strip_final)
      errors_q[!info_write_q] <= lb_errors;
  end

  always_ff @(posedge gclk_strip) begin
    if (rst) begin
      info_write_q <= 1'b0;
      info_read_q  <= 1'b0;
      info_count_q <= 2'd0;
    end
    else begin
      if (strip_first)
        info_write_q <= !info_write_q;
      if (info_pop)
        info_read_q <= !info_read_q;
      info_count_q <= info_count_q + 2'(strip_first) - 2'(info_pop);
    end
  end

  assign info   = info_q[info_read_q];
  assign errors = errors_q[info_read_q];

  // ==========================================================================
  // Search result FIFO
  // ==========================================================================

  search_entry_t search_q [SEARCH_DEPTH];
  logic          search_write_q;
  logic          search_read_q;
  search_entry_t search;
  logic          pair_fire;

  always_ff @(posedge gclk_strip) begin
    if (rs_valid) begin
      search_q[search_write_q] <= '{
        strip:  rs_strip,
        region: rs_region,
        last:   rs_last,
        sad:    rs_sad,
        dx:     rs_dx,
        dy:     rs_dy
      };
    end
  end

  always_ff @(posedge gclk_strip) begin
    if (rst) begin
      search_write_q <= 1'b0;
      search_read_q  <= 1'b0;
      search_count_q <= 2'd0;
    end
    else begin
      if (rs_valid)
        search_write_q <= !search_write_q;
      if (pair_fire)
        search_read_q <= !search_read_q;
      search_count_q <= search_count_q + 2'(rs_valid) - 2'(pair_fire);
    end
  end

  assign search = search_q[search_read_q];

  // ==========================================================================
  // Intra cost FIFO
  // ==========================================================================

  logic [20:0] intra_q [INTRA_DEPTH];
  logic [1:0]  intra_write_q;
  logic [1:0]  intra_read_q;
  logic [20:0] intra;

  always_ff @(posedge gclk_strip) begin
    if (ri_valid)
      intra_q[intra_write_q] <= ri_sum;
  end

  always_ff @(posedge gclk_strip) begin
    if (rst) begin
      intra_write_q <= 2'd0;
      intra_read_q  <= 2'd0;
      intra_count_q <= 3'd0;
    end
    else begin
      if (ri_valid)
        intra_write_q <= intra_write_q + 2'd1;
      if (pair_fire)
        intra_read_q <= intra_read_q + 2'd1;
      intra_count_q <= intra_count_q + 3'(ri_valid) - 3'(pair_fire);
    end
  end

  assign intra = intra_q[intra_read_q];

  // ==========================================================================
  // Region pairing and strip sums
  // ==========================================================================

  // Pairing waits while a strip record is being finished, so the sums and
  // the context FIFO head stay with that strip until its second beat.
  logic [11:0] sad_masked;
  logic [5:0]  dx_masked;
  logic [4:0]  dy_masked;
  logic [23:0] intra_base;
  logic [23:0] inter_base;
  logic [24:0] intra_total;
  logic [23:0] intra_sum_q;
  logic [23:0] inter_sum_q;

  assign pair_fire  = pair_ready & !(|finish_q);
  assign sad_masked = info.ref_valid ? search.sad : 12'd0;
  assign dx_masked  = info.ref_valid ? search.dx : 6'd0;
  assign dy_masked  = info.ref_valid ? search.dy : 5'd0;

  assign intra_base  = (search.region == 7'd0) ? 24'd0 : intra_sum_q;
  assign inter_base  = (search.region == 7'd0) ? 24'd0 : inter_sum_q;
  assign intra_total = {1'b0, intra_base} + 25'(intra);

  // The inter sum has no saturation. It adds at most 120 SADs of 12 bits,
  // so it stays below 2^19.
  always_ff @(posedge gclk_strip) begin
    if (pair_fire) begin
      intra_sum_q <= intra_total[24] ? 24'hFF_FFFF : intra_total[23:0];
      inter_sum_q <= inter_base + 24'(sad_masked);
    end
  end

  always_ff @(posedge gclk_strip) begin
    if (rst)
      finish_q <= '0;
    else
      finish_q <= {finish_q[FINISH_STEPS-2:0], pair_fire & search.last};
  end

  // ==========================================================================
  // Previous-frame strip costs
  // ==========================================================================

  // Strips finish in order, so the table is a ring that moves one place a
  // strip and is read at its head, with no read multiplexer. After the last
  // strip of a frame it keeps turning until it has moved 68 places in that
  // frame, which brings strip 0 back to the head. A reset can leave the ring
  // out of step, but the next frame has no reference and realigns it.
  // Odd places hold the complement, so that every move goes from the QN pin
  // of one flop to the D pin of the next without an inverter. The wrap from
  // place 0 to place 67 relies on the even place count.
  logic [23:0] cost_ring_q [MAX_STRIPS];
  logic [6:0]  ring_moves_q;
  logic        ring_step;
  logic        ring_move;
  logic        ring_wrap;
  logic        gclk_ring;

  assign ring_step = finish_q[1];
  assign ring_move = ring_step | ring_turning_q;
  assign ring_wrap = ring_moves_q == 7'(MAX_STRIPS - 1);

  scd_clock_gate u_cg_ring (
    .clk         (clk),
    .enable      (advance & ring_move),
    .test_enable (scan_en),
    .gclk        (gclk_ring)
  );

  always_ff @(posedge gclk_ring) begin
    for (int k = 0; k < MAX_STRIPS - 1; k++)
      cost_ring_q[k] <= ~cost_ring_q[k + 1];
    cost_ring_q[MAX_STRIPS - 1] <= ring_step ? ~intra_sum_q : ~cost_ring_q[0];
  end

  always_ff @(posedge gclk_strip) begin
    if (rst) begin
      ring_moves_q   <= 7'd0;
      ring_turning_q <= 1'b0;
    end
    else if (ring_move) begin
      ring_moves_q <= ring_wrap ? 7'd0 : ring_moves_q + 7'd1;
      if (ring_wrap)
        ring_turning_q <= 1'b0;
      else if (ring_step && info.last_strip)
        ring_turning_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Finishing step 1: table read and weight products
  // ==========================================================================

  logic [23:0] previous_cost_q;
  logic [27:0] inter_low_q;
  logic [27:0] inter_high_q;
  logic [27:0] intra_low_q;
  logic [27:0] intra_high_q;

  always_ff @(posedge gclk_strip) begin
    previous_cost_q <= cost_ring_q[0];
    inter_low_q     <= 28'(inter_sum_q) * 28'(info.w_inter[3:0]);
    inter_high_q    <= 28'(inter_sum_q) * 28'(info.w_inter[7:4]);
    intra_low_q     <= 28'(intra_sum_q) * 28'(info.w_intra[3:0]);
    intra_high_q    <= 28'(intra_sum_q) * 28'(info.w_intra[7:4]);
  end

  // ==========================================================================
  // Finishing step 2: weighted sums and cost change
  // ==========================================================================

  logic [31:0]        inter_weighted_q;
  logic [31:0]        intra_weighted_q;
  logic signed [24:0] difference;
  logic signed [23:0] delta_q;

  assign difference = $signed({1'b0, intra_sum_q}) - $signed({1'b0, previous_cost_q});

  always_ff @(posedge gclk_strip) begin
    inter_weighted_q <= 32'(inter_low_q) + (32'(inter_high_q) << 4);
    intra_weighted_q <= 32'(intra_low_q) + (32'(intra_high_q) << 4);
    if (difference > 25'sd8388607)
      delta_q <= 24'sd8388607;
    else if (difference < -25'sd8388608)
      delta_q <= -24'sd8388608;
    else
      delta_q <= difference[23:0];
  end

  // ==========================================================================
  // Finishing step 3: threshold and gain products
  // ==========================================================================

  // The gain is split into four nibbles, the top one signed, so that each
  // product is a 24x4 multiply.
  logic [32:0]        limit_q;
  logic signed [27:0] gain_product_q [4];

  always_ff @(posedge gclk_strip) begin
    limit_q <= 33'(intra_weighted_q) + 33'(info.threshold);
    gain_product_q[0] <= 28'(delta_q) * 28'($signed({1'b0, info.gain[3:0]}));
    gain_product_q[1] <= 28'(delta_q) * 28'($signed({1'b0, info.gain[7:4]}));
    gain_product_q[2] <= 28'(delta_q) * 28'($signed({1'b0, info.gain[11:8]}));
    gain_product_q[3] <= 28'(delta_q) * 28'($signed(info.gain[15:12]));
  end

  // ==========================================================================
  // Finishing step 4: refresh flag and partial products
  // ==========================================================================

  logic               refresh_q;
  logic signed [31:0] product_low_q;
  logic signed [31:0] product_high_q;

  always_ff @(posedge gclk_strip) begin
    refresh_q      <= !info.ref_valid || (33'(inter_weighted_q) > limit_q);
    product_low_q  <= 32'(gain_product_q[0]) + (32'(gain_product_q[1]) <<< 4);
    product_high_q <= 32'(gain_product_q[2]) + (32'(gain_product_q[3]) <<< 4);
  end

  // ==========================================================================
  // Finishing steps 5 to 7: product, rounding, shift and clamp
  // ==========================================================================

  logic signed [39:0] product_q;
  logic signed [39:0] half_step;
  logic signed [39:0] rounded_q;
  logic signed [39:0] shifted;
  logic signed [15:0] offset_q;

  assign half_step = (info.shift == 5'd0) ? 40'sd0 : (40'sd1 <<< (info.shift - 5'd1));
  assign shifted   = rounded_q >>> info.shift;

  always_ff @(posedge gclk_strip) begin
    product_q <= 40'(product_low_q) + (40'(product_high_q) <<< 8);
    rounded_q <= product_q + half_step;
    // A refreshed strip takes the intra budget, so it carries no offset
    if (!info.ref_valid || refresh_q)
      offset_q <= 16'sd0;
    else if (shifted > 40'sd32767)
      offset_q <= 16'sd32767;
    else if (shifted < -40'sd32768)
      offset_q <= -16'sd32768;
    else
      offset_q <= shifted[15:0];
  end

  // ==========================================================================
  // Record beats
  // ==========================================================================

  logic [63:0] region_record;
  logic [63:0] strip_first_beat;
  logic [63:0] strip_second_beat;

  assign region_record = {2'b01, search.strip, search.region, info.ref_valid, intra,
                          sad_masked, dx_masked, 3'b000, dy_masked};

  assign strip_first_beat = {2'b10, info.strip, info.frame, info.ref_valid, refresh_q,
                             info.last_strip, 4'b0000, offset_q, intra_sum_q};

  assign strip_second_beat = {2'b11, info.strip, 19'd0, inter_sum_q, errors};

  assign info_pop = finish_q[FINISH_STEPS-1];

  always_ff @(posedge gclk_strip) begin
    if (rst) begin
      rec_valid   <= 1'b0;
      rec_last    <= 1'b0;
      rec_refresh <= 1'b0;
    end
    else begin
      rec_valid   <= pair_fire | finish_q[FINISH_STEPS-2] | finish_q[FINISH_STEPS-1];
      rec_last    <= finish_q[FINISH_STEPS-1];
      rec_refresh <= finish_q[FINISH_STEPS-2] & refresh_q;
    end
  end

  always_ff @(posedge gclk_strip) begin
    if (finish_q[FINISH_STEPS-2])
      rec_data <= strip_first_beat;
    else if (finish_q[FINISH_STEPS-1])
      rec_data <= strip_second_beat;
    else
      rec_data <= region_record;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge gclk_strip) begin
    if (!rst) begin
      assert (!(strip_first && (info_count_q == 2'd2)))
        else $error("strip context FIFO overflow");
      assert (!(info_pop && (info_count_q == 2'd0)))
        else $error("strip context FIFO underflow");
      assert (!(rs_valid && !pair_fire && (search_count_q == 2'(SEARCH_DEPTH))))
        else $error("search result FIFO overflow");
      assert (!(ri_valid && !pair_fire && (intra_count_q == 3'(INTRA_DEPTH))))
        else $error("intra cost FIFO overflow");
      assert (!(pair_fire && (search.strip != info.strip)))
        else $error("search result does not belong to the strip at the FIFO head");
      assert (!(ring_step && ring_turning_q))
        else $error("strip cost arrives while the cost ring is still turning");
    end
  end

endmodule
