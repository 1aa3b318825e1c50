// =====================================================================
// load_dump.sv : workload run of the bench with an activity dump
// =====================================================================
`timescale 1ns/1ps

module load_dump;

  sundance_scd_tb bench ();

  string dump_file;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "load.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
