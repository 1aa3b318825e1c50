// =====================================================================
// tb_intra_gaps.sv : intra unit test with idle gaps between strips
// =====================================================================
`timescale 1ns/1ps

module tb_intra_gaps;
  import scd_pkg::*;

  parameter int LANES = 2;

  // ===================================================================
  // Limits
  // ===================================================================
  localparam int BEAT_DEPTH     = 1 << 20;
  localparam int RECORD_DEPTH   = 1 << 16;
  localparam int DRAIN_CYCLES   = 300;
  localparam int LATENCY_LIMIT  = 100;
  localparam int ERROR_LIMIT    = 20;
  localparam int CYCLE_LIMIT    = 20_000_000;

  // ===================================================================
  // Unit under test
  // ===================================================================
  logic        clk = 1'b0;
  logic        rst;
  logic        advance;
  logic        lb_valid;
  logic [31:0] lb_data;
  logic [3:0]  lb_beat;
  logic [9:0]  lb_bx;
  logic [2:0]  lb_brow;
  logic [6:0]  lb_strip;
  logic [2:0]  lb_nrows;
  logic        lb_last_bx;
  logic        lb_last_brow;
  logic        ri_valid;
  logic [6:0]  ri_strip;
  logic [6:0]  ri_region;
  logic        ri_last;
  logic [20:0] ri_sum;

  always #0.37 clk = ~clk;

  scd_intra #(.INTRA_LANES(LANES)) dut (
    .clk           (clk),
    .rst           (rst),
    .advance       (advance),
    .scan_en       (1'b0),
    .lb_valid      (lb_valid),
    .lb_data       (lb_data),
    .lb_beat       (lb_beat),
    .lb_bx         (lb_bx),
    .lb_brow       (lb_brow),
    .lb_strip      (lb_strip),
    .lb_nrows      (lb_nrows),
    .lb_last_bx    (lb_last_bx),
    .lb_last_brow  (lb_last_brow),
    .lb_last_strip (1'b0),
    .lb_errors     (12'd0),
    .lb_ctx        ('0),
    .ri_valid      (ri_valid),
    .ri_strip      (ri_strip),
    .ri_region     (ri_region),
    .ri_last       (ri_last),
    .ri_sum        (ri_sum)
  );

  // ===================================================================
  // Case files and settings
  // ===================================================================
  logic [63:0]  beats   [BEAT_DEPTH];
  logic [127:0] blocks  [BEAT_DEPTH / 16];
  logic [63:0]  records [RECORD_DEPTH];
  int           beat_count;
  int           block_count;
  int           record_count;
  string        folder;
  int           gap;
  int           stall_percent;
  int           seed;

  // ===================================================================
  // Checks
  // ===================================================================
  longint       cycle              = 0;
  int           errors             = 0;
  int           block_index        = 0;
  int           record_index       = 0;
  int           delayed_accesses   = 0;
  int           strip_end_cycle    = 0;
  int           worst_latency      = 0;

  task automatic report_error(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    logic [127:0] expected_costs;
    logic [63:0]  expected;
    logic [14:0]  cost;

    cycle <= cycle + 1;
    if (!rst && advance) begin

      // lane costs of each block
      if (dut.lane_valid[0]) begin
        expected_costs = blocks[block_index % block_count];
        for (int lane = 0; lane < LANES; lane++) begin
          cost = dut.lane_cost[15 * lane +: 15];
          if (cost !== expected_costs[16 * lane +: 15])
            report_error($sformatf("block %0d lane %0d: cost %0d, expected %0d",
                                   block_index, lane, cost, expected_costs[16 * lane +: 15]));
        end
        block_index++;
      end

      // region records
      if (ri_valid) begin
        expected = records[record_index % record_count];
        if (ri_strip !== expected[6:0] || ri_region !== expected[13:7] ||
            ri_last !== expected[14] || ri_sum !== expected[36:16])
          report_error($sformatf("region record %0d: strip %0d region %0d last %0d sum %0d, expected %0d %0d %0d %0d",
                                 record_index, ri_strip, ri_region, ri_last, ri_sum,
                                 expected[6:0], expected[13:7], expected[14], expected[36:16]));
        if (ri_last && int'(cycle) - strip_end_cycle > worst_latency)
          worst_latency = int'(cycle) - strip_end_cycle;
        record_index++;
      end

      // a region sum access that must wait for a line access (DR-10)
      if (dut.u_line_above.sum_read_q && dut.u_line_above.line_busy)
        delayed_accesses++;
    end
  end

  // ===================================================================
  // Stimulus
  // ===================================================================

  // Inputs change 50 ps after the edge, as the registers of the front end
  // would. A change in the same time step as clk would be seen early by
  // the flops behind the unit's clock gates.
  task automatic settle();
    @(posedge clk);
    #0.05;
  endtask

  task automatic step();
    while ($urandom_range(99, 0) < stall_percent) begin
      advance <= 1'b0;
      settle();
    end
    advance <= 1'b1;
    settle();
  endtask

  task automatic present(logic [63:0] word);
    lb_valid     <= 1'b1;
    lb_data      <= word[31:0];
    lb_beat      <= word[35:32];
    lb_bx        <= word[45:36];
    lb_brow      <= word[48:46];
    lb_strip     <= word[55:49];
    lb_last_bx   <= word[56];
    lb_last_brow <= word[57];
    lb_nrows     <= word[61:59];
  endtask

  task automatic load_case();
    int handle;
    handle = $fopen({folder, "/counts.txt"}, "r");
    if (handle == 0) begin
      $display("TEST FAIL: cannot read %s/counts.txt", folder);
      $finish;
    end
    void'($fscanf(handle, "%d %d %d", beat_count, block_count, record_count));
    $fclose(handle);
    $readmemh({folder, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({folder, "/blocks.hex"}, blocks, 0, block_count - 1);
    $readmemh({folder, "/regions.hex"}, records, 0, record_count - 1);
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", folder))
      folder = ".";
    if (!$value$plusargs("gap=%d", gap))
      gap = 0;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    load_case();

    // reset
    rst          = 1'b1;
    advance      = 1'b1;
    lb_valid     = 1'b0;
    lb_data      = '0;
    lb_beat      = '0;
    lb_bx        = '0;
    lb_brow      = '0;
    lb_strip     = '0;
    lb_nrows     = '0;
    lb_last_bx   = 1'b0;
    lb_last_brow = 1'b0;
    repeat (5) @(posedge clk);
    #0.05;
    rst <= 1'b0;
    settle();

    // stream, with the idle gap after the last beat of each strip
    for (int index = 0; index < beat_count; index++) begin
      present(beats[index]);
      step();
      if (beats[index][58]) begin
        strip_end_cycle = int'(cycle);
        lb_valid <= 1'b0;
        repeat (gap) step();
      end
    end
    lb_valid <= 1'b0;
    repeat (DRAIN_CYCLES) step();

    // totals
    if (block_index != block_count)
      report_error($sformatf("%0d block costs seen, expected %0d", block_index, block_count));
    if (record_index != record_count)
      report_error($sformatf("%0d region records seen, expected %0d", record_index, record_count));
    if (stall_percent == 0 && worst_latency > LATENCY_LIMIT)
      report_error($sformatf("last region record %0d cycles after the strip's last beat", worst_latency));
    $display("gap %0d: %0d blocks, %0d region records, %0d sum accesses delayed, worst latency %0d cycles",
             gap, block_index, record_index, delayed_accesses, worst_latency);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d error(s)", errors);
    $finish;
  end

  // watchdog
  initial begin
    wait (cycle == CYCLE_LIMIT);
    $display("TEST FAIL: no end after %0d cycles", CYCLE_LIMIT);
    $finish;
  end

endmodule
