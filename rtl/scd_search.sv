// ============================================================================
// scd_search.sv : region search sequencer and SAD array
// ============================================================================

module scd_search
  import scd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        scan_en,

  input  logic        dw_valid,
  input  logic [8:0]  dw_pos,
  input  logic [8:0]  dw_x,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  dw_row,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]  dw_data,

  input  logic        rr_valid,
  input  logic [6:0]  rr_region,
  input  logic [6:0]  rr_strip,
  input  logic        rr_last,
  // verilator lint_off UNUSEDSIGNAL
  input  scd_ctx_t    rr_ctx,
  // verilator lint_on UNUSEDSIGNAL

  output logic        rs_valid,
  output logic [6:0]  rs_strip,
  output logic [6:0]  rs_region,
  output logic        rs_last,
  output logic [11:0] rs_sad,
  output logic [5:0]  rs_dx,
  output logic [4:0]  rs_dy
);

  localparam int TOKENS = 6;

  localparam logic [1:0] FILL_NONE  = 2'd0;
  localparam logic [1:0] FILL_FOUR  = 2'd1;
  localparam logic [1:0] FILL_EIGHT = 2'd2;
  localparam logic [1:0] FILL_ALL   = 2'd3;

  // ==========================================================================
  // Ring arithmetic
  // ==========================================================================

  // Position P splits into the row index P div 17 and the bank P mod 17. The
  // bank is taken from the low five bits, to keep the split shallow.
  function automatic logic [9:0] bank_split(logic [8:0] position);
    logic [ROWS_PER_BANK:0] above;
    logic [4:0]             row;
    logic [4:0]             bank;
    for (int n = 0; n <= ROWS_PER_BANK; n++)
      above[n] = (position >= 9'(n * BANKS));
    row  = '0;
    bank = '0;
    for (int n = 0; n < ROWS_PER_BANK; n++) begin
      if (above[n] && !above[n + 1]) begin
        row  = row | 5'(n);
        bank = bank | (position[4:0] - 5'(n * BANKS));
      end
    end
    return {row, bank};
  endfunction

  function automatic logic [4:0] next_row(logic [4:0] row);
    return (row == 5'(ROWS_PER_BANK - 1)) ? 5'd0 : row + 5'd1;
  endfunction

  // Split position sum modulo 289
  function automatic logic [9:0] split_add(logic [9:0] first, logic [9:0] second, logic less_eight);
    logic signed [6:0] row;
    logic signed [6:0] bank;
    row  = 7'(first[9:5]) + 7'(second[9:5]);
    bank = 7'(first[4:0]) + 7'(second[4:0]) - (less_eight ? 7'sd8 : 7'sd0);
    if (bank < 0) begin
      bank = bank + 7'(BANKS);
      row  = row - 7'sd1;
    end
    else if (bank >= 7'(BANKS)) begin
      bank = bank - 7'(BANKS);
      row  = row + 7'sd1;
    end
    if (row < 0)
      row = row + 7'(ROWS_PER_BANK);
    else if (row >= 7'(ROWS_PER_BANK))
      row = row - 7'(ROWS_PER_BANK);
    return {5'(row), 5'(bank)};
  endfunction

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic                    pending_valid_q;
  logic                    prepared_valid_q;
  logic                    running_q;
  logic                    region_valid_q;
  logic [TOKENS:1]         token_valid_q;
  logic                    write_pending;
  logic                    window_load_q;
  logic                    bus_load_q;
  logic                    shadow_load_q;
  logic                    busy;
  logic                    array_busy;
  logic                    gclk_control;

  assign busy = dw_valid
              | rr_valid
              | pending_valid_q
              | prepared_valid_q
              | running_q
              | (|token_valid_q)
              | window_load_q
              | bus_load_q
              | shadow_load_q
              | write_pending;

  assign array_busy = (running_q & region_valid_q) | (|token_valid_q);

  scd_clock_gate u_cg_control (
    .clk         (clk),
    .enable      ((advance & busy) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_control)
  );

  // ==========================================================================
  // Pending region
  // ==========================================================================

  logic        pending_take;
  logic [6:0]  pending_strip_q;
  logic [6:0]  pending_region_q;
  logic        pending_last_q;
  logic [8:0]  pending_wd_q;
  logic [9:0]  pending_reference_q;
  logic [9:0]  pending_current_q;
  logic [9:0]  pending_offset_q;
  logic [4:0]  pending_height_bank_q;
  logic [3:0]  pending_top_rows_q;
  logic [10:0] pending_bottom_limit_q;
  logic        prepared_take;

  assign pending_take = pending_valid_q & (~prepared_valid_q | prepared_take);

  always_ff @(posedge gclk_control) begin
    if (rst)
      pending_valid_q <= 1'b0;
    else if (rr_valid)
      pending_valid_q <= 1'b1;
    else if (pending_take)
      pending_valid_q <= 1'b0;
  end

  // Ring bases and the strip's row offset are split into row index and bank
  // here and added in the next stage, which keeps both stages short.
  always_ff @(posedge gclk_control) begin
    if (rr_valid) begin
      // verilator lint_off UNUSEDSIGNAL
      logic [9:0] split;
      // verilator lint_on UNUSEDSIGNAL
      pending_strip_q       <= rr_strip;
      pending_region_q      <= rr_region;
      pending_last_q        <= rr_last;
      pending_wd_q          <= rr_ctx.wd;
      pending_reference_q   <= bank_split(rr_ctx.base_ref);
      pending_current_q     <= bank_split(rr_ctx.base_cur);
      pending_offset_q      <= bank_split({rr_strip, 2'b00});
      split = bank_split(rr_ctx.hd);
      pending_height_bank_q <= split[4:0];
      case (rr_strip)
        7'd0:    pending_top_rows_q <= 4'd8;
        7'd1:    pending_top_rows_q <= 4'd4;
        default: pending_top_rows_q <= 4'd0;
      endcase
      pending_bottom_limit_q <= 11'(rr_ctx.hd) + 11'd7 - 11'({rr_strip, 2'b00});
    end
  end

  // ==========================================================================
  // Prepared region
  // ==========================================================================

  logic [6:0]  prepared_strip_q;
  logic [6:0]  prepared_region_q;
  logic        prepared_last_q;
  logic [8:0]  prepared_wd_q;
  logic [4:0]  prepared_reference_row_q;
  logic [4:0]  prepared_reference_bank_q;
  logic [4:0]  prepared_current_row_q;
  logic [4:0]  prepared_current_bank_q;
  logic [4:0]  prepared_top_bank_q;
  logic [4:0]  prepared_bottom_bank_q;
  logic [3:0]  prepared_top_rows_q;
  logic [10:0] prepared_bottom_limit_q;

  always_ff @(posedge gclk_control) begin
    if (rst)
      prepared_valid_q <= 1'b0;
    else if (pending_take)
      prepared_valid_q <= 1'b1;
    else if (prepared_take)
      prepared_valid_q <= 1'b0;
  end

  // Region offsets and edge banks
  always_ff @(posedge gclk_control) begin
    if (pending_take) begin
      logic [9:0] split;
      logic [5:0] bottom;
      prepared_strip_q  <= pending_strip_q;
      prepared_region_q <= pending_region_q;
      prepared_last_q   <= pending_last_q;
      prepared_wd_q     <= pending_wd_q;
      split = split_add(pending_reference_q, pending_offset_q, 1'b1);
      prepared_reference_row_q  <= split[9:5];
      prepared_reference_bank_q <= split[4:0];
      split = split_add(pending_current_q, pending_offset_q, 1'b0);
      prepared_current_row_q    <= split[9:5];
      prepared_current_bank_q   <= split[4:0];
      prepared_top_bank_q       <= pending_reference_q[4:0];
      bottom = 6'(pending_reference_q[4:0]) + 6'(pending_height_bank_q);
      bottom = (bottom == 6'd0) ? 6'(BANKS - 1) : bottom - 6'd1;
      if (bottom >= 6'(BANKS))
        bottom = bottom - 6'(BANKS);
      prepared_bottom_bank_q    <= 5'(bottom);
      prepared_top_rows_q       <= pending_top_rows_q;
      prepared_bottom_limit_q   <= pending_bottom_limit_q;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // The count is {k, i, phase} over the 128 cycles of a region. Each row step
  // reads the high word in phase 0 and the low word in phase 1, one current
  // row in phase 2 of steps 0 to 3, and leaves phase 3 to row writes.
  logic [6:0]  count_q;
  logic        continue_q;
  logic [1:0]  phase;
  logic [4:0]  step;
  logic        idle_start;

  assign phase      = count_q[1:0];
  assign step       = count_q[6:2];
  assign idle_start = ~running_q & prepared_valid_q;

  assign prepared_take = running_q & (count_q == 7'd127) & continue_q;

  // A region started from idle follows an empty cycle 127, which issues the
  // first high word read like the last cycle of a running region.
  always_ff @(posedge gclk_control) begin
    if (rst) begin
      running_q      <= 1'b0;
      region_valid_q <= 1'b0;
      count_q        <= '0;
      continue_q     <= 1'b0;
    end
    else if (idle_start) begin
      running_q      <= 1'b1;
      region_valid_q <= 1'b0;
      count_q        <= 7'd127;
      continue_q     <= 1'b1;
    end
    else if (running_q) begin
      count_q <= count_q + 7'd1;
      if (count_q == 7'd126)
        continue_q <= prepared_valid_q;
      if (count_q == 7'd127) begin
        running_q      <= continue_q;
        region_valid_q <= continue_q;
      end
    end
  end

  // ==========================================================================
  // Region context
  // ==========================================================================

  logic [6:0]  strip_q;
  logic [6:0]  region_q;
  logic        last_q;
  logic [8:0]  wd_q;
  logic [4:0]  reference_row_q;
  logic [4:0]  reference_bank_q;
  logic [4:0]  current_row_q;
  logic [4:0]  current_bank_q;
  logic [4:0]  top_bank_q;
  logic [4:0]  bottom_bank_q;
  logic [3:0]  top_rows_q;
  logic [10:0] bottom_limit_q;
  logic [4:0]  rotation_q;

  // The rotation is the bank that holds dy = -8 in the last row step of a
  // group, when the sums go to the reduction.
  always_ff @(posedge gclk_control) begin
    if (prepared_take) begin
      strip_q          <= prepared_strip_q;
      region_q         <= prepared_region_q;
      last_q           <= prepared_last_q;
      wd_q             <= prepared_wd_q;
      reference_row_q  <= prepared_reference_row_q;
      reference_bank_q <= prepared_reference_bank_q;
      current_row_q    <= prepared_current_row_q;
      current_bank_q   <= prepared_current_bank_q;
      top_bank_q       <= prepared_top_bank_q;
      bottom_bank_q    <= prepared_bottom_bank_q;
      top_rows_q       <= prepared_top_rows_q;
      bottom_limit_q   <= prepared_bottom_limit_q;
      if (prepared_reference_bank_q >= 5'(BANKS - 3))
        rotation_q <= prepared_reference_bank_q + 5'd3 - 5'(BANKS);
      else
        rotation_q <= prepared_reference_bank_q + 5'd3;
    end
  end

  // ==========================================================================
  // Row step parameters
  // ==========================================================================

  // A row step is planned in two stages. The plan (rows, column window and
  // edge limits) of step t + 1 loads in phase 1 of step t, and the bank masks
  // and addresses follow from it in phase 2. The first step of a new region
  // is planned from the prepared region in phase 2 directly.
  typedef struct packed {
    logic        carry;
    logic [4:0]  bank;
    logic [3:0]  top_rows;
    logic [10:0] bottom_limit;
    logic [3:0]  offset;
    logic [1:0]  fill;
    logic        high;
    logic [7:0]  address_first;
    logic [7:0]  address_next;
    logic [7:0]  address_second;
  } plan_t;

  function automatic plan_t step_plan(logic [4:0] bank, logic [4:0] row, logic [3:0] top_rows,
                                      logic [10:0] bottom_limit, logic [8:0] x0, logic [8:0] wd,
                                      logic [4:0] step_index);
    plan_t              plan;
    logic [1:0]         step_row;
    logic [5:0]         bank_sum;
    logic [3:0]         word;
    logic signed [10:0] column_start;
    logic signed [10:0] column_limit;
    // verilator lint_off UNUSEDSIGNAL
    logic [8:0]         column_base;
    // verilator lint_on UNUSEDSIGNAL

    // Rows
    step_row          = step_index[1:0];
    bank_sum          = 6'(bank) + 6'(step_row);
    plan.carry        = (bank_sum >= 6'(BANKS));
    plan.bank         = plan.carry ? 5'(bank_sum - 6'(BANKS)) : bank_sum[4:0];
    plan.top_rows     = (top_rows > 4'(step_row)) ? top_rows - 4'(step_row) : 4'd0;
    plan.bottom_limit = bottom_limit - 11'(step_row);

    // Columns and clamp
    column_start = $signed({2'b00, x0}) - 11'sd32 + $signed({5'd0, step_index[4:2], 3'b000});
    column_limit = $signed({2'b00, wd}) - 11'sd4;
    if (column_start < 0)
      column_base = '0;
    else if (column_start > column_limit)
      column_base = column_limit[8:0];
    else
      column_base = column_start[8:0];
    word = column_base[8:5];

    if (column_start < 0)
      plan.offset = (column_start == -11'sd4) ? 4'd1 : 4'd0;
    else
      plan.offset = 4'(column_base[4:2]) + 4'd2;

    if (column_start <= -11'sd12)
      plan.fill = FILL_EIGHT;
    else if (column_start > column_limit)
      plan.fill = FILL_ALL;
    else if (column_start == column_limit)
      plan.fill = FILL_FOUR;
    else if (column_start == column_limit - 11'sd4)
      plan.fill = FILL_EIGHT;
    else
      plan.fill = FILL_NONE;

    plan.high = (column_start >= 0)
              & (column_base[4:3] == 2'b11)
              & ((plan.fill == FILL_NONE) | (plan.fill == FILL_EIGHT));

    // Addresses in the three ring rows a step can start in
    plan.address_first  = 8'(row) * 8'(WORDS_PER_ROW) + 8'(word);
    plan.address_next   = 8'(next_row(row)) * 8'(WORDS_PER_ROW) + 8'(word);
    plan.address_second = 8'(next_row(next_row(row))) * 8'(WORDS_PER_ROW) + 8'(word);
    return plan;
  endfunction

  logic   from_prepared;
  logic   step_load;
  plan_t  plan_q;
  plan_t  plan;

  assign from_prepared = idle_start | (running_q & (count_q == 7'd126));
  assign step_load     = idle_start | (running_q & (phase == 2'd2));

  always_ff @(posedge gclk_control) begin
    if (phase == 2'd1)
      plan_q <= step_plan(reference_bank_q, reference_row_q, top_rows_q, bottom_limit_q,
                          {region_q, 2'b00}, wd_q, step + 5'd1);
  end

  assign plan = from_prepared
              ? step_plan(prepared_reference_bank_q, prepared_reference_row_q, prepared_top_rows_q,
                          prepared_bottom_limit_q, {prepared_region_q, 2'b00}, prepared_wd_q, 5'd0)
              : plan_q;

  // Bank b holds row y0 + i - 8 + ((b - bank) mod 17), one ring row further
  // on when b is below the plan's bank. The edge masks are built in row order
  // and rotated into bank order, which is shallower than a subtraction in
  // every bank.
  logic [BANKS-1:0] top_span;
  logic [BANKS-1:0] bottom_span;
  logic [BANKS-1:0] step_own;
  logic [BANKS-1:0] step_wrap;
  logic [BANKS-1:0] step_top;
  logic [BANKS-1:0] step_bottom;
  logic [7:0]       first_address;
  logic [7:0]       wrap_address;

  always_comb begin
    for (int v = 0; v < BANKS; v++) begin
      top_span[v]    = (5'(v) < 5'(plan.top_rows));
      bottom_span[v] = ($signed(11'(v)) > $signed(plan.bottom_limit));
    end

    step_top    = '0;
    step_bottom = '0;
    for (int r = 0; r < BANKS; r++) begin
      if (plan.bank == 5'(r)) begin
        for (int b = 0; b < BANKS; b++) begin
          step_top[b]    = top_span[(b + BANKS - r) % BANKS];
          step_bottom[b] = bottom_span[(b + BANKS - r) % BANKS];
        end
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      step_own[b]  = ~step_top[b] & ~step_bottom[b];
      step_wrap[b] = (5'(b) < plan.bank);
    end

    first_address = plan.carry ? plan.address_next : plan.address_first;
    wrap_address  = plan.carry ? plan.address_second : plan.address_next;
  end

  // Step registers
  logic              read_valid_q;
  logic [BANKS-1:0]  read_own_q;
  logic [BANKS-1:0]  read_wrap_q;
  logic [BANKS-1:0]  read_top_q;
  logic [BANKS-1:0]  read_bottom_q;
  logic [7:0]        read_address_q;
  logic [7:0]        read_address_wrap_q;
  logic              read_high_q;
  logic [3:0]        read_offset_q;
  logic [1:0]        read_fill_q;

  always_ff @(posedge gclk_control) begin
    if (rst)
      read_valid_q <= 1'b0;
    else if (step_load)
      read_valid_q <= from_prepared ? prepared_valid_q : 1'b1;
  end

  always_ff @(posedge gclk_control) begin
    if (step_load) begin
      read_own_q          <= step_own;
      read_wrap_q         <= step_wrap;
      read_top_q          <= step_top;
      read_bottom_q       <= step_bottom;
      read_address_q      <= first_address;
      read_address_wrap_q <= wrap_address;
      read_high_q         <= plan.high;
      read_offset_q       <= plan.offset;
      read_fill_q         <= plan.fill;
    end
  end

  // The window stage keeps its own copy of the step, because the next step
  // loads while the window of this one is still being assembled.
  logic [BANKS-1:0]  window_own_q;
  logic [BANKS-1:0]  window_top_q;
  logic [BANKS-1:0]  window_bottom_q;
  logic [1:0]        window_fill_q;
  logic [BANKS-1:0]  top_select_q;
  logic [BANKS-1:0]  bottom_select_q;

  always_ff @(posedge gclk_control) begin
    if (running_q && (phase == 2'd2)) begin
      window_own_q    <= read_own_q;
      window_top_q    <= read_top_q;
      window_bottom_q <= read_bottom_q;
      window_fill_q   <= read_fill_q;
      for (int b = 0; b < BANKS; b++) begin
        top_select_q[b]    <= (top_bank_q == 5'(b));
        bottom_select_q[b] <= (bottom_bank_q == 5'(b));
      end
    end
  end

  // ==========================================================================
  // Bank schedule
  // ==========================================================================

  // Every access is decided one cycle ahead, for the phase that follows. The
  // current row address is computed in the cycle before its decision.
  logic [5:0]        current_sum;
  logic [4:0]        current_read_bank;
  logic [4:0]        current_read_row;
  logic [7:0]        current_address_q;
  logic              current_read;
  logic [BANKS-1:0]  current_select_q;
  logic [BANKS-1:0]  read_enable;
  logic [BANKS-1:0]  read_wrap;
  logic [7:0]        read_address;
  logic [7:0]        read_address_wrap;
  logic              write_slot;

  always_comb begin
    current_sum = 6'(current_bank_q) + 6'(step[1:0]);
    if (current_sum >= 6'(BANKS)) begin
      current_read_bank = 5'(current_sum - 6'(BANKS));
      current_read_row  = next_row(current_row_q);
    end
    else begin
      current_read_bank = current_sum[4:0];
      current_read_row  = current_row_q;
    end
  end

  always_ff @(posedge gclk_control) begin
    current_address_q <= 8'(current_read_row) * 8'(WORDS_PER_ROW) + 8'(region_q[6:3]);
    for (int b = 0; b < BANKS; b++)
      current_select_q[b] <= (current_read_bank == 5'(b));
  end

  // Access decision
  assign current_read = running_q & region_valid_q & (phase == 2'd1) & (step < 5'd4);

  always_comb begin
    read_enable       = '0;
    read_wrap         = read_wrap_q;
    read_address      = read_address_q;
    read_address_wrap = read_address_wrap_q;
    write_slot        = 1'b0;
    if (!running_q)
      write_slot = 1'b1;
    else begin
      case (phase)
        2'd3: begin
          if (read_valid_q && read_high_q)
            read_enable = read_own_q;
          read_address      = read_address_q + 8'd1;
          read_address_wrap = read_address_wrap_q + 8'd1;
        end
        2'd0: begin
          if (read_valid_q)
            read_enable = read_own_q;
        end
        2'd1: begin
          if (current_read)
            read_enable = current_select_q;
          read_wrap    = '0;
          read_address = current_address_q;
        end
        default: write_slot = 1'b1;
      endcase
    end
  end

  // ==========================================================================
  // Reference ring
  // ==========================================================================

  logic [BANKS-1:0][31:0][7:0] capture;

  scd_ring u_ring (
    .clk                (clk),
    .rst                (rst),
    .advance            (advance),
    .scan_en            (scan_en),
    .busy               (busy),
    .read_enable        (read_enable),
    .read_upper         (~read_wrap),
    .read_address_upper (read_address),
    .read_address_lower (read_address_wrap),
    .write_slot         (write_slot),
    .dw_valid           (dw_valid),
    .dw_pos             (dw_pos),
    .dw_x               (dw_x),
    .dw_data            (dw_data),
    .write_pending      (write_pending),
    .capture            (capture)
  );

  // ==========================================================================
  // Step tokens
  // ==========================================================================

  // A token names the sequencer cycle of each earlier cycle, so that the
  // window, broadcast and accumulator stages follow it at fixed delays.
  logic [TOKENS:1][6:0] token_count_q;

  always_ff @(posedge gclk_control) begin
    if (rst)
      token_valid_q <= '0;
    else
      token_valid_q <= {token_valid_q[TOKENS-1:1], running_q & region_valid_q};
  end

  always_ff @(posedge gclk_control) begin
    token_count_q <= {token_count_q[TOKENS-1:1], count_q};
  end

  // ==========================================================================
  // Window controls
  // ==========================================================================

  logic [BANKS-1:0]  load_high;
  logic [BANKS-1:0]  load_source;

  // Barrel offset for the next cycle, the window step before phase 3 and the
  // current row before phase 0. Each window registers its own copy.
  logic [3:0] barrel_offset;

  assign barrel_offset = (phase == 2'd2) ? read_offset_q : {1'b0, region_q[2:0]} + 4'd2;

  assign load_high   = (running_q & region_valid_q & (phase == 2'd2) & read_valid_q & read_high_q)
                     ? read_own_q : '0;
  assign load_source = (running_q & region_valid_q & (phase == 2'd3)) ? window_own_q : '0;

  always_ff @(posedge gclk_control) begin
    if (rst) begin
      window_load_q <= 1'b0;
      bus_load_q    <= 1'b0;
    end
    else begin
      window_load_q <= token_valid_q[1] & (token_count_q[1][1:0] == 2'd3);
      bus_load_q    <= running_q & region_valid_q & (phase == 2'd3);
    end
  end

  // ==========================================================================
  // Windows and edge buses
  // ==========================================================================

  logic [BANKS-1:0][3:0][7:0]   window_current;
  logic [BANKS-1:0][10:0][7:0]  window_source;
  logic [BANKS-1:0][87:0]       clamp_source;
  logic [BANKS-1:0][7:0][7:0]   window;
  logic [10:0][7:0]             top_bus;
  logic [10:0][7:0]             bottom_bus;

  for (genvar b = 0; b < BANKS; b++) begin : u_window
    scd_sad_window u_sad_window (
      .clk         (clk),
      .rst         (rst),
      .advance     (advance),
      .scan_en     (scan_en),
      .array_busy  (array_busy),
      .word        (capture[b]),
      .load_high   (load_high[b]),
      .load_source (load_source[b]),
      .offset      (barrel_offset),
      .current     (window_current[b]),
      .source      (window_source[b]),
      .load_window (window_load_q),
      .fill        (window_fill_q),
      .use_top     (window_top_q[b]),
      .use_bottom  (window_bottom_q[b]),
      .top_bus     (top_bus),
      .bottom_bus  (bottom_bus),
      .window      (window[b])
    );

    assign clamp_source[b] = window_source[b];
  end

  scd_sad_clamp u_sad_clamp (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .scan_en       (scan_en),
    .bus_load      (bus_load_q),
    .top_select    (top_select_q),
    .bottom_select (bottom_select_q),
    .source        (clamp_source),
    .top_bus       (top_bus),
    .bottom_bus    (bottom_bus)
  );

  // ==========================================================================
  // Current samples
  // ==========================================================================

  // Row r of the region is read in step r and gathered in phase 0 of step
  // r + 1, one cycle before its first broadcast.
  logic [BANKS-1:0]      gather_select_q;
  logic [1:0]            gather_row_q;
  logic                  gather;
  logic [3:0][7:0]       gathered;
  logic [3:0][31:0]      current_q;

  // Gather bank
  always_ff @(posedge gclk_control) begin
    if (current_read) begin
      gather_select_q <= current_select_q;
      gather_row_q    <= step[1:0];
    end
  end

  // Gather
  assign gather = running_q & region_valid_q & (phase == 2'd0) & (step >= 5'd1) & (step <= 5'd4);

  always_comb begin
    gathered = '0;
    for (int b = 0; b < BANKS; b++)
      gathered = gathered | (window_current[b] & {32{gather_select_q[b]}});
  end

  for (genvar r = 0; r < 4; r++) begin : u_current
    logic gclk_current;

    scd_clock_gate u_cg_current (
      .clk         (clk),
      .enable      ((advance & gather & (gather_row_q == 2'(r))) | rst),
      .test_enable (scan_en),
      .gclk        (gclk_current)
    );

    logic [31:0] row_q;

    always_ff @(posedge gclk_current) begin
      row_q <= gathered;
    end

    assign current_q[r] = row_q;
  end

  // ==========================================================================
  // SAD array
  // ==========================================================================

  logic [3:0]                   broadcast_count;
  logic [7:0]                   broadcast;
  logic [2:0]                   group_q;
  logic                         shadow_shift;
  logic [BANKS-1:0][7:0][11:0]  carry;
  logic [BANKS-1:0][11:0]       sums;

  // Broadcast select
  assign broadcast_count = token_count_q[5][3:0];
  assign broadcast       = current_q[broadcast_count[3:2]][8 * broadcast_count[1:0] +: 8];

  // Each row registers its own copy of the term flags, to keep the wide
  // accumulator selects off one long net.
  logic term_first;
  logic term_step;

  assign term_first = token_valid_q[6] & (token_count_q[6][3:0] == 4'd0);
  assign term_step  = token_valid_q[6] & (token_count_q[6][1:0] == 2'd0);

  always_ff @(posedge gclk_control) begin
    if (rst)
      shadow_load_q <= 1'b0;
    else
      shadow_load_q <= token_valid_q[6] & (token_count_q[6][3:0] == 4'd15);
  end

  always_ff @(posedge gclk_control) begin
    group_q <= token_count_q[6][6:4];
  end

  for (genvar b = 0; b < BANKS; b++) begin : u_row
    scd_sad_row u_sad_row (
      .clk          (clk),
      .rst          (rst),
      .advance      (advance),
      .scan_en      (scan_en),
      .array_busy   (array_busy),
      .current      (broadcast),
      .window       (window[b]),
      .term_first   (term_first),
      .term_step    (term_step),
      .shadow_load  (shadow_load_q),
      .shadow_shift (shadow_shift),
      .carry_in     (carry[(b + BANKS - 1) % BANKS]),
      .carry_out    (carry[b]),
      .sum          (sums[b])
    );
  end

  // ==========================================================================
  // Reduction
  // ==========================================================================

  scd_sad_reduce u_sad_reduce (
    .clk          (clk),
    .rst          (rst),
    .advance      (advance),
    .scan_en      (scan_en),
    .group_done   (shadow_load_q),
    .group        (group_q),
    .strip        (strip_q),
    .region       (region_q),
    .last         (last_q),
    .rotation     (rotation_q),
    .sums         (sums),
    .shadow_shift (shadow_shift),
    .rs_valid     (rs_valid),
    .rs_strip     (rs_strip),
    .rs_region    (rs_region),
    .rs_last      (rs_last),
    .rs_sad       (rs_sad),
    .rs_dx        (rs_dx),
    .rs_dy        (rs_dy)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge gclk_control) begin
    if (!rst) begin
      assert (!(rr_valid && pending_valid_q && !pending_take))
        else $error("region %0d of strip %0d arrives with two regions waiting",
                    rr_region, rr_strip);
    end
  end

endmodule
