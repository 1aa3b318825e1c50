// =====================================================================
// control_x_tb.sv : control outputs known after reset
// =====================================================================
`timescale 1ns/1ps

module control_x_tb;

  localparam int STREAM_DEPTH = 1 << 16;
  localparam int RESET_EDGES  = 4;
  localparam int ERROR_LIMIT  = 8;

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

  always #0.5 clk = ~clk;

  // ===================================================================
  // Settings
  // ===================================================================
  string       stream_file;
  int          cycles;
  int          seed;
  logic [67:0] stream [STREAM_DEPTH];
  int          beats;

  initial begin
    if (!$value$plusargs("stream=%s", stream_file))
      stream_file = "tests/cases/workload.in";
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int index = 0; index < STREAM_DEPTH; index++)
      stream[index] = {4'hF, 64'h0};
    $readmemh(stream_file, stream);
    beats = 0;
    while (beats < STREAM_DEPTH && stream[beats][67:66] == 2'b00)
      beats++;
  end

  // ===================================================================
  // Checks
  // ===================================================================
  int   errors   = 0;
  bit   checking = 1'b0;
  int   unknown [5] = '{default: 0};
  logic [19:0] control;

  assign control = {pix_tready, res_tvalid, res_tlast, refresh_pulse, scan_out};

  // The four port outputs are defined from the second edge that samples
  // rst_n low, so checks start on the edge after it.
  always @(negedge clk) begin
    if (checking && $isunknown(control)) begin
      errors++;
      if (errors <= ERROR_LIMIT)
        $error("control X at %0t: pix_tready %b res_tvalid %b res_tlast %b refresh_pulse %b scan_out %b",
               $time, pix_tready, res_tvalid, res_tlast, refresh_pulse, scan_out);
      unknown[0] += $isunknown(pix_tready);
      unknown[1] += $isunknown(res_tvalid);
      unknown[2] += $isunknown(res_tlast);
      unknown[3] += $isunknown(refresh_pulse);
      unknown[4] += $isunknown(scan_out);
    end
  end

  // ===================================================================
  // Reset, then traffic
  // ===================================================================
  int next_beat = 0;
  int accepted  = 0;
  int results   = 0;

  initial begin
    void'($urandom(seed));
    repeat (2) @(posedge clk);
    #0.1 checking = 1'b1;
    repeat (RESET_EDGES - 2) @(posedge clk);
    #0.1 rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      if (pix_tvalid && pix_tready === 1'b1) begin
        next_beat++;
        accepted++;
      end
      if (res_tvalid === 1'b1 && res_tready)
        results++;
      #0.1;
      pix_tvalid = next_beat < beats;
      {pix_tuser, pix_tlast} = stream[next_beat][65:64];
      pix_tdata  = stream[next_beat][63:0];
      res_tready = ($urandom % 4) != 0;
    end

    $display("%0d cycles after reset, %0d beats accepted, %0d result beats, %0d unknown control samples",
             cycles, accepted, results, errors);
    $display("unknown samples: pix_tready %0d, res_tvalid %0d, res_tlast %0d, refresh_pulse %0d, scan_out %0d",
             unknown[0], unknown[1], unknown[2], unknown[3], unknown[4]);
    if (errors == 0 && accepted > 0)
      $display("CONTROL X PASS");
    else
      $display("CONTROL X FAIL");
    $finish;
  end

endmodule
