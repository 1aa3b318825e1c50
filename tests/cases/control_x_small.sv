// =====================================================================
// control_x_small.sv : port-level stand-in for the control X check
// =====================================================================

module sundance_scd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] pix_tdata,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  output logic [63:0] res_tdata,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        refresh_pulse,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic [7:0] beat_count;

  // Every tenth beat returns one result beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
      beat_count <= '0;
    end
    else begin
      pix_tready <= 1'b1;
      if (pix_tvalid && pix_tready)
        beat_count <= (beat_count == 8'd9) ? 8'd0 : beat_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_tvalid <= 1'b0;
    else if (pix_tvalid && pix_tready && beat_count == 8'd9)
      res_tvalid <= 1'b1;
    else if (res_tready)
      res_tvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pix_tvalid && pix_tready)
      res_tdata <= pix_tdata;
  end

  assign res_tlast     = res_tvalid;
  assign refresh_pulse = 1'b0;
  assign scan_out      = '0;

endmodule
