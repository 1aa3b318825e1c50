// ============================================================================
// scd_intake.sv : pixel port, packet decode and luma beat bus
// ============================================================================

module scd_intake
  import scd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,

  input  logic [63:0] pix_tdata,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  input  logic        pix_tvalid,
  output logic        pix_tready,

  input  logic        res_stall,
  output logic        advance,

  input  logic [9:0]  act_wb_last,
  input  logic [6:0]  act_strip_last,
  input  logic [2:0]  act_last_nrows,
  output logic        cfg_load,
  output logic [6:0]  cfg_nreg,
  output logic [8:0]  cfg_height16,
  output logic [7:0]  cfg_w_intra,
  output logic [7:0]  cfg_w_inter,
  output logic [4:0]  cfg_shift,
  output logic [31:0] cfg_threshold,
  output logic [15:0] cfg_gain,
  output logic        frame_start,
  output logic        ctx_load,

  output logic        lb_valid,
  output logic [31:0] lb_data,
  output logic [3:0]  lb_beat,
  output logic [9:0]  lb_bx,
  output logic [2:0]  lb_brow,
  output logic [6:0]  lb_strip,
  output logic [2:0]  lb_nrows,
  output logic        lb_last_bx,
  output logic        lb_last_brow,
  output logic        lb_last_strip,
  output logic [11:0] lb_errors
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        port_valid_q;
  logic        port_ready_q;
  logic [63:0] port_data_q;
  logic        port_user_q;
  logic        port_last_q;
  logic        gclk_port;

  // pix_tvalid gates the data register straight from the pin. A beat that is
  // offered while pix_tready is low is captured too, and beat_valid drops it.
  scd_clock_gate u_cg_port (
    .clk         (clk),
    .enable      (pix_tvalid),
    .test_enable (scan_en),
    .gclk        (gclk_port)
  );

  always_ff @(posedge clk) begin
    port_valid_q <= pix_tvalid;
    port_ready_q <= pix_tready;
  end

  always_ff @(posedge gclk_port) begin
    port_data_q <= pix_tdata;
    port_user_q <= pix_tuser;
    port_last_q <= pix_tlast;
  end

  logic beat_valid;
  logic luma_valid;
  logic config_valid;

  assign beat_valid   = port_valid_q & port_ready_q;
  assign luma_valid   = beat_valid & !port_user_q;
  assign config_valid = beat_valid & port_user_q;

  logic gclk_decode;

  scd_clock_gate u_cg_decode (
    .clk         (clk),
    .enable      (beat_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk_decode)
  );

  // ==========================================================================
  // Configuration packets
  // ==========================================================================

  logic [1:0]  packet_beats_q;
  logic        packet_size_ok_q;
  logic [6:0]  packet_nreg_q;
  logic [8:0]  packet_height16_q;
  logic [7:0]  packet_w_intra_q;
  logic [7:0]  packet_w_inter_q;
  logic [4:0]  packet_shift_q;

  logic [12:0] beat_width;
  logic [12:0] beat_height;
  logic        width_ok;
  logic        height_ok;
  logic        packet_end;
  logic        packet_pair;
  logic        packet_error;
  logic        size_error;

  assign beat_width  = port_data_q[12:0];
  assign beat_height = port_data_q[28:16];
  assign width_ok    = beat_width >= 13'(MIN_WIDTH) && beat_width <= 13'(MAX_WIDTH)
                       && beat_width[5:0] == 6'd0;
  assign height_ok   = beat_height >= 13'(MIN_HEIGHT) && beat_height <= 13'(MAX_HEIGHT)
                       && beat_height[3:0] == 4'd0;

  assign packet_end   = config_valid & port_last_q;
  assign packet_pair  = packet_beats_q == 2'd1;
  assign packet_error = packet_end & !packet_pair;
  assign size_error   = packet_end & packet_pair & !packet_size_ok_q;
  assign cfg_load     = packet_end & packet_pair & packet_size_ok_q & !rst;

  // packet length, saturating at two
  always_ff @(posedge gclk_decode) begin
    if (rst)
      packet_beats_q <= 2'd0;
    else if (packet_end)
      packet_beats_q <= 2'd0;
    else if (config_valid && packet_beats_q != 2'd2)
      packet_beats_q <= packet_beats_q + 2'd1;
  end

  always_ff @(posedge gclk_decode) begin
    if (config_valid && packet_beats_q == 2'd0) begin
      packet_size_ok_q  <= width_ok & height_ok;
      packet_nreg_q     <= beat_width[12:6];
      packet_height16_q <= beat_height[12:4];
      packet_w_intra_q  <= port_data_q[39:32];
      packet_w_inter_q  <= port_data_q[47:40];
      packet_shift_q    <= port_data_q[52:48];
    end
  end

  assign cfg_nreg      = packet_nreg_q;
  assign cfg_height16  = packet_height16_q;
  assign cfg_w_intra   = packet_w_intra_q;
  assign cfg_w_inter   = packet_w_inter_q;
  assign cfg_shift     = packet_shift_q;
  assign cfg_threshold = port_data_q[31:0];
  assign cfg_gain      = port_data_q[47:32];

  // ==========================================================================
  // Beat position
  // ==========================================================================

  logic       frame_open_q;
  logic [3:0] beat_q;
  logic [9:0] bx_q;
  logic [2:0] brow_q;
  logic [6:0] strip_q;
  logic [2:0] nrows_q;
  logic       last_bx_q;
  logic       last_brow_q;
  logic       last_strip_q;

  logic       block_end;
  logic       row_end;
  logic       strip_end;
  logic       frame_end;
  logic [2:0] brow_last;

  assign block_end = beat_q == 4'd15;
  assign row_end   = block_end & last_bx_q;
  assign strip_end = row_end & last_brow_q;
  assign frame_end = strip_end & last_strip_q;
  assign brow_last = {nrows_q[1:0] - 2'd1, 1'b1};

  assign frame_start = luma_valid & !frame_open_q & !rst;

  // The counters follow the active frame size only. A misplaced pix_tlast is
  // counted as a framing error and never moves them.
  always_ff @(posedge gclk_decode) begin
    if (rst) begin
      frame_open_q <= 1'b0;
      beat_q       <= 4'd0;
      bx_q         <= 10'd0;
      brow_q       <= 3'd0;
      strip_q      <= 7'd0;
      nrows_q      <= 3'd4;
      last_bx_q    <= 1'b0;
      last_brow_q  <= 1'b0;
      last_strip_q <= 1'b0;
    end
    else if (luma_valid) begin
      frame_open_q <= !frame_end;
      beat_q       <= beat_q + 4'd1;

      if (block_end) begin
        bx_q      <= last_bx_q ? 10'd0 : bx_q + 10'd1;
        last_bx_q <= !last_bx_q && bx_q + 10'd1 == act_wb_last;
      end

      if (row_end) begin
        brow_q      <= last_brow_q ? 3'd0 : brow_q + 3'd1;
        last_brow_q <= !last_brow_q && brow_q + 3'd1 == brow_last;
      end

      if (strip_end) begin
        strip_q      <= last_strip_q ? 7'd0 : strip_q + 7'd1;
        last_strip_q <= !last_strip_q && strip_q + 7'd1 == act_strip_last;
        nrows_q      <= !last_strip_q && strip_q + 7'd1 == act_strip_last
                        ? act_last_nrows : 3'd4;
      end
    end
  end

  // ==========================================================================
  // Error counters
  // ==========================================================================

  logic [ERROR_BITS-1:0] packet_errors_q;
  logic [ERROR_BITS-1:0] size_errors_q;
  logic [ERROR_BITS-1:0] framing_errors_q;
  logic                  framing_error;
  logic [ERROR_BITS-1:0] framing_errors_next;

  assign framing_error       = luma_valid & (port_last_q != strip_end);
  assign framing_errors_next = framing_errors_q
                               + ERROR_BITS'(framing_error && framing_errors_q != '1);

  always_ff @(posedge gclk_decode) begin
    if (rst) begin
      packet_errors_q  <= '0;
      size_errors_q    <= '0;
      framing_errors_q <= '0;
    end
    else begin
      if (packet_error && packet_errors_q != '1)
        packet_errors_q <= packet_errors_q + 1'b1;
      if (size_error && size_errors_q != '1)
        size_errors_q <= size_errors_q + 1'b1;
      framing_errors_q <= framing_errors_next;
    end
  end

  // ==========================================================================
  // Beat queue
  // ==========================================================================

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  beat;
    logic [9:0]  bx;
    logic [2:0]  brow;
    logic [6:0]  strip;
    logic [2:0]  nrows;
    logic        last_bx;
    logic        last_brow;
    logic        last_strip;
    logic [11:0] errors;
    logic        frame_start;
    logic        strip_end;
  } beat_t;

  // One entry carries the beat in flight at full rate, and two take the beats
  // that arrive after the stages hold and before pix_tready falls.
  localparam int QUEUE_DEPTH = 3;

  beat_t                  incoming;
  beat_t                  queue [QUEUE_DEPTH];
  beat_t                  head;
  logic [1:0]             write_index_q;
  logic [QUEUE_DEPTH-1:0] read_select_q;
  logic [1:0]             count_q;
  logic [1:0]             count_next;
  logic                   push;
  logic                   pop;

  always_comb begin
    for (int k = 0; k < 4; k++)
      incoming.data[8*k +: 8] = port_data_q[16*k+2 +: 8];
    incoming.beat        = beat_q;
    incoming.bx          = bx_q;
    incoming.brow        = brow_q;
    incoming.strip       = strip_q;
    incoming.nrows       = nrows_q;
    incoming.last_bx     = last_bx_q;
    incoming.last_brow   = last_brow_q;
    incoming.last_strip  = last_strip_q;
    incoming.errors      = {packet_errors_q, size_errors_q, framing_errors_next};
    incoming.frame_start = !frame_open_q;
    incoming.strip_end   = strip_end;
  end

  assign push = luma_valid & !rst;
  assign pop  = advance & (count_q != 2'd0);
  // The read pointer is one-hot, so the head select is a single AND-OR level
  // in front of the bus register and the context load.
  always_comb begin
    head = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++)
      head = head | (queue[index] & {$bits(beat_t){read_select_q[index]}});
  end

  assign count_next = count_q + 2'(push) - 2'(pop);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic  gclk_entry;
    beat_t entry_q;

    scd_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (push && write_index_q == 2'(entry)),
      .test_enable (scan_en),
      .gclk        (gclk_entry)
    );

    always_ff @(posedge gclk_entry) begin
      entry_q <= incoming;
    end

    assign queue[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index_q <= 2'd0;
      read_select_q <= QUEUE_DEPTH'(1);
      count_q       <= 2'd0;
    end
    else begin
      if (push)
        write_index_q <= write_index_q == 2'(QUEUE_DEPTH - 1) ? 2'd0 : write_index_q + 2'd1;
      if (pop)
        read_select_q <= {read_select_q[QUEUE_DEPTH-2:0], read_select_q[QUEUE_DEPTH-1]};
      count_q <= count_next;
    end
  end

  // ==========================================================================
  // Ready and stage enable
  // ==========================================================================

  logic starve_q;
  logic lb_strip_end_q;
  logic lb_valid_next;
  logic lb_strip_end_next;

  // starve_q holds the stages while the bus carries a beat inside a strip and
  // no next beat is queued, so every advancing edge in a strip moves a beat.
  assign lb_valid_next     = advance ? count_q != 2'd0 : lb_valid;
  assign lb_strip_end_next = advance ? head.strip_end : lb_strip_end_q;

  // pix_tready looks one beat ahead: the beat now in the port register and the
  // one accepted at the next edge must both fit if the stages hold from now on.
  always_ff @(posedge clk) begin
    if (rst_port || rst) begin
      pix_tready <= 1'b0;
      starve_q   <= 1'b0;
    end
    else begin
      pix_tready <= 3'(count_next) + 3'(pix_tready) <= 3'd2;
      starve_q   <= lb_valid_next & !lb_strip_end_next & (count_next == 2'd0);
    end
  end

  assign advance = !(starve_q | res_stall);

  // ==========================================================================
  // Luma beat bus
  // ==========================================================================

  logic gclk_bus;

  scd_clock_gate u_cg_bus (
    .clk         (clk),
    .enable      ((advance & (lb_valid | count_q != 2'd0)) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_bus)
  );

  always_ff @(posedge gclk_bus) begin
    if (rst)
      lb_valid <= 1'b0;
    else
      lb_valid <= count_q != 2'd0;
  end

  always_ff @(posedge gclk_bus) begin
    lb_data        <= head.data;
    lb_beat        <= head.beat;
    lb_bx          <= head.bx;
    lb_brow        <= head.brow;
    lb_strip       <= head.strip;
    lb_nrows       <= head.nrows;
    lb_last_bx     <= head.last_bx;
    lb_last_brow   <= head.last_brow;
    lb_last_strip  <= head.last_strip;
    lb_errors      <= head.errors;
    lb_strip_end_q <= head.strip_end;
  end

  assign ctx_load = pop & head.frame_start & !rst;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count_q == 2'(QUEUE_DEPTH) && !pop))
        else $error("beat queue overflow");
      assert (!(advance && lb_valid && !lb_strip_end_q && count_q == 2'd0))
        else $error("luma bus starved inside a strip");
    end
  end

endmodule
