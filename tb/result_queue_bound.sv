// =====================================================================
// result_queue_bound.sv : result queue occupancy bound check
// =====================================================================
`timescale 1ns/1ps

module scd_result_queue_bound #(
  parameter int RESULT_QUEUE_BOUND = 1
) (
  input logic clk,
  input logic rst,
  input logic advance,
  input logic rec_valid,
  input logic res_tvalid,
  input logic res_tready
);

  // Occupancy from the queue's own ports
  int  occupancy = 0;
  bit  push;
  bit  load;

  assign push = advance & rec_valid;
  assign load = (!res_tvalid || res_tready) && (occupancy != 0 || push);

  always @(posedge clk) begin
    if (rst) begin
      occupancy <= 0;
    end else begin
      occupancy <= occupancy + int'(push) - int'(load);
      assert (occupancy + int'(push) - int'(load) <= RESULT_QUEUE_BOUND)
        else $error("result queue must hold %0d beats, above the bound of %0d",
                    occupancy + int'(push) - int'(load), RESULT_QUEUE_BOUND);
    end
  end

endmodule

// The testbench drives ports only, so that it also runs on netlists. This
// check is bound into the queue instead and is compiled only by the RTL
// run scripts. It counts the beats that the queue must hold rather than
// reading its counter, so that an overflow shows whatever the depth.
bind scd_result scd_result_queue_bound #(
  .RESULT_QUEUE_BOUND (1)
) u_queue_bound (
  .clk        (clk),
  .rst        (rst),
  .advance    (advance),
  .rec_valid  (rec_valid),
  .res_tvalid (res_tvalid),
  .res_tready (res_tready)
);
