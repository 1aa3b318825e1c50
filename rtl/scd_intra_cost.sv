// ============================================================================
// scd_intra_cost.sv : block minimum and open region intra sums
// ============================================================================

module scd_intra_cost #(
  parameter int INTRA_LANES = 6
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      advance,
  input  logic                      scan_en,

  input  logic [INTRA_LANES-1:0]    lane_valid,
  input  logic [15*INTRA_LANES-1:0] lane_cost,

  input  logic                      block_valid,
  input  logic [19:0]               block_info,

  output logic                      sum_read,
  output logic                      sum_write,
  output logic [4:0]                sum_word,
  output logic [2:0]                sum_field,
  output logic [20:0]               sum_value,
  input  logic                      sum_done,
  input  logic [20:0]               sum_old,

  output logic                      ri_valid,
  output logic [6:0]                ri_strip,
  output logic [6:0]                ri_region,
  output logic                      ri_last,
  output logic [20:0]               ri_sum
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic [2:0] fifo_count_q;
  logic       minimum_valid_q [2];
  logic       update_pending_q;
  logic       gclk;

  scd_clock_gate u_cg_cost (
    .clk         (clk),
    .enable      ((advance & (lane_valid[0] | block_valid | (fifo_count_q != 3'd0)
                              | minimum_valid_q[0] | minimum_valid_q[1] | sum_read | sum_write
                              | update_pending_q | sum_done | ri_valid))
                  | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Minimum over the lanes
  // ==========================================================================

  logic [14:0] padded [8];
  logic [14:0] minimum_q [2];

  function automatic logic [14:0] smaller(input logic [14:0] a, input logic [14:0] b);
    return (b < a) ? b : a;
  endfunction

  always_comb begin
    for (int l = 0; l < 8; l++)
      padded[l] = (l < INTRA_LANES) ? lane_cost[15 * (l % INTRA_LANES) +: 15] : 15'h7fff;
  end

  always_ff @(posedge gclk) begin
    minimum_q[0] <= smaller(smaller(padded[0], padded[1]), smaller(padded[2], padded[3]));
    minimum_q[1] <= smaller(smaller(padded[4], padded[5]), smaller(padded[6], padded[7]));
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      minimum_valid_q[0] <= 1'b0;
      minimum_valid_q[1] <= 1'b0;
    end
    else begin
      minimum_valid_q[0] <= lane_valid[0];
      minimum_valid_q[1] <= minimum_valid_q[0];
    end
  end

  // ==========================================================================
  // Block information queue
  // ==========================================================================

  // Up to three blocks are between release and cost, so four entries are
  // enough. An entry leaves with its block's minimum.
  logic [19:0] fifo_q [4];
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic        pop;
  logic [19:0] head;

  assign pop  = minimum_valid_q[0];
  assign head = fifo_q[read_pointer_q];

  always_ff @(posedge gclk) begin
    if (block_valid)
      fifo_q[write_pointer_q] <= block_info;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      fifo_count_q    <= '0;
    end
    else begin
      if (block_valid)
        write_pointer_q <= write_pointer_q + 2'd1;
      if (pop)
        read_pointer_q <= read_pointer_q + 2'd1;
      fifo_count_q <= fifo_count_q + {2'd0, block_valid} - {2'd0, pop};
    end
  end

  // ==========================================================================
  // Block cost and region partial sum
  // ==========================================================================

  logic [14:0] block_cost_q;
  logic [19:0] block_info_q;
  logic [17:0] partial_q;
  logic [17:0] partial_next;
  logic [6:0]  block_strip;
  logic        block_last_row;
  logic        block_first_row;
  logic        block_last;
  logic [6:0]  block_region;
  logic [2:0]  block_column;

  always_ff @(posedge gclk) begin
    if (pop) begin
      block_cost_q <= smaller(minimum_q[0], minimum_q[1]);
      block_info_q <= head;
    end
  end

  assign {block_strip, block_last_row, block_first_row, block_last, block_region, block_column} = block_info_q;
  assign partial_next = ((block_column == 3'd0) ? 18'd0 : partial_q) + 18'(block_cost_q);

  always_ff @(posedge gclk) begin
    if (minimum_valid_q[1])
      partial_q <= partial_next;
  end

  // ==========================================================================
  // Region sum update
  // ==========================================================================

  logic [17:0] update_partial_q;
  logic        update_open_q;
  logic        update_close_q;
  logic        update_last_q;
  logic [6:0]  update_region_q;
  logic [6:0]  update_strip_q;
  logic        launch;
  logic [20:0] region_total;

  assign launch       = minimum_valid_q[1] & (block_column == 3'd7);
  assign region_total = (update_open_q ? 21'd0 : sum_old) + 21'(update_partial_q);

  always_ff @(posedge gclk) begin
    if (launch) begin
      sum_word         <= 5'(block_region / 7'd6);
      sum_field        <= 3'(block_region % 7'd6);
      update_partial_q <= partial_next;
      update_open_q    <= block_first_row;
      update_close_q   <= block_last_row;
      update_last_q    <= block_last;
      update_region_q  <= block_region;
      update_strip_q   <= block_strip;
    end
    if (sum_done) begin
      sum_value <= region_total;
      ri_sum    <= region_total;
      ri_strip  <= update_strip_q;
      ri_region <= update_region_q;
      ri_last   <= update_last_q;
    end
  end

  // The last block row needs no write back, because the next strip opens
  // every sum with its first block row.
  always_ff @(posedge gclk) begin
    if (rst) begin
      sum_read         <= 1'b0;
      sum_write        <= 1'b0;
      update_pending_q <= 1'b0;
      ri_valid         <= 1'b0;
    end
    else begin
      sum_read         <= launch;
      sum_write        <= sum_done & ~update_close_q;
      ri_valid         <= sum_done & update_close_q;
      update_pending_q <= launch | (update_pending_q & ~sum_done);
    end
  end

  // ==========================================================================
  // Contract checks
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (lane_valid == '0 || lane_valid == '1)
        else $error("lanes finished a block in different cycles");
      assert (!(launch && update_pending_q))
        else $error("region sum update before the previous one returned");
      assert (!(pop && fifo_count_q == 3'd0))
        else $error("block cost without block information");
    end
  end

endmodule
