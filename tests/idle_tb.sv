// =====================================================================
// idle_tb.sv : idle stream activity after reset
// =====================================================================
`timescale 1ns/1ps

module idle_tb;

  localparam int RESET_EDGES = 4;

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic [63:0] pix_tdata  = '0;
  logic        pix_tuser  = 1'b0;
  logic        pix_tlast  = 1'b0;
  logic        pix_tvalid = 1'b0;
  logic        res_tready = 1'b1;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;
  wire         pix_tready;
  wire  [63:0] res_tdata;
  wire         res_tlast;
  wire         res_tvalid;
  wire         refresh_pulse;
  wire  [15:0] scan_out;

  sundance_scd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_tdata     (pix_tdata),
    .pix_tuser     (pix_tuser),
    .pix_tlast     (pix_tlast),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .res_tdata     (res_tdata),
    .res_tlast     (res_tlast),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .refresh_pulse (refresh_pulse),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===================================================================
  // Clock at the signed-off period
  // ===================================================================
  real period_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "idle_tb needs +period_ns");
    forever #(period_ns / 2) clk = ~clk;
  end

  // ===================================================================
  // Reset, settle, then the dumped idle window
  // ===================================================================
  string dump_file;
  int    settle_cycles;
  int    idle_cycles;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "idle.vcd";
    if (!$value$plusargs("settle=%d", settle_cycles))
      settle_cycles = 200;
    if (!$value$plusargs("cycles=%d", idle_cycles))
      idle_cycles = 4000;

    repeat (RESET_EDGES) @(posedge clk);
    #(period_ns / 4) rst_n = 1'b1;

    // The pipe drains and the busy flags clear before the window opens
    repeat (settle_cycles) @(posedge clk);
    #(period_ns / 4);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    repeat (idle_cycles) @(posedge clk);
    #(period_ns / 4);
    $dumpflush;
    $display("IDLE WINDOW %0d cycles from %0t, pix_tready %b res_tvalid %b",
             idle_cycles, $time, pix_tready, res_tvalid);
    $finish;
  end

endmodule
