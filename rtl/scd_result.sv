// ============================================================================
// scd_result.sv : result queue and output register
// ============================================================================

module scd_result
  import scd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic        rec_last,
  input  logic        rec_refresh,

  output logic [63:0] res_tdata,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        refresh_pulse,

  output logic        res_stall
);

  typedef struct packed {
    logic        refresh;
    logic        last;
    logic [63:0] data;
  } record_t;

  // ==========================================================================
  // Record queue
  // ==========================================================================

  record_t incoming;
  record_t entry_q;
  record_t next_beat;
  logic    count_q;

  logic    push;
  logic    output_load;
  logic    have_next;
  logic    bypass;
  logic    enqueue;
  logic    dequeue;
  logic    gclk_entry;

  assign incoming = '{refresh: rec_refresh, last: rec_last, data: rec_data};

  // The res_tready pin drives the output hold select directly. A beat pushed
  // while the pin refuses waits in the single entry, and the registered stall
  // holds advance low until that entry has moved into the output register.
  assign push        = advance & rec_valid;
  assign output_load = !res_tvalid | res_tready;
  assign have_next   = count_q | push;
  assign bypass      = push & output_load & !count_q;
  assign enqueue     = push & !bypass;
  assign dequeue     = output_load & count_q;
  assign next_beat   = count_q ? entry_q : incoming;

  scd_clock_gate u_cg_entry (
    .clk         (clk),
    .enable      (enqueue),
    .test_enable (scan_en),
    .gclk        (gclk_entry)
  );

  always_ff @(posedge gclk_entry) begin
    entry_q <= incoming;
  end

  always_ff @(posedge clk) begin
    if (rst)
      count_q <= 1'b0;
    else
      count_q <= (count_q & !dequeue) | enqueue;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic gclk_output;

  scd_clock_gate u_cg_output (
    .clk         (clk),
    .enable      (output_load & have_next),
    .test_enable (scan_en),
    .gclk        (gclk_output)
  );

  always_ff @(posedge gclk_output) begin
    res_tdata <= next_beat.data;
  end

  // refresh_pulse is held with its beat, so it rises in the first cycle the
  // beat is presented and stays stable until the beat is taken.
  always_ff @(posedge clk) begin
    if (rst_port || rst) begin
      res_tvalid    <= 1'b0;
      res_tlast     <= 1'b0;
      refresh_pulse <= 1'b0;
      res_stall     <= 1'b0;
    end
    else begin
      if (output_load) begin
        res_tvalid    <= have_next;
        refresh_pulse <= have_next & next_beat.refresh;
      end
      if (output_load && have_next)
        res_tlast <= next_beat.last;
      res_stall <= res_tvalid & !res_tready;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(enqueue && count_q && !dequeue))
        else $error("record queue overflow");
    end
  end

endmodule
