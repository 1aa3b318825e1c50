# =====================================================================
# test_write_activity.py : activity dump of a small netlist
# =====================================================================

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
NETLIST = ROOT / "tests" / "cases" / "scan_small.v"

BENCH = """
`timescale 1ns/1ps
module small_tb;
  logic clk = 1'b0;
  logic [1:0] scan_in = 2'b01;
  wire  [1:0] scan_out;
  wire  data_out;
  scan_small dut (.clk(clk), .rst_n(1'b1), .scan_en(1'b1), .data_in(1'b0), .data_out(data_out),
                  .scan_in(scan_in), .scan_out(scan_out));
  string dump_file;
  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    repeat (20) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      scan_in = ~scan_in;
    end
    $display("SMALL DONE");
    $finish;
  end
endmodule
"""


def simulator():
    text = (ROOT / "tools" / "tools.mk").read_text()
    return re.search(r"^SIM_CMD\s*:?=\s*(.+)$", text, re.M).group(1).strip()


def run_script(tmp_path, netlist, bench_text=BENCH):
    bench = tmp_path / "small_tb.sv"
    bench.write_text(bench_text)
    command = [sys.executable, str(ROOT / "scripts" / "write_activity.py"), str(netlist),
               "--simulator", simulator(), "--top", "small_tb", "--bench", str(bench),
               "--dump", str(tmp_path / "out" / "small.vcd"), "--expect", "SMALL DONE"]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def test_dump_written(tmp_path):
    result = run_script(tmp_path, NETLIST)
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "out" / "small.vcd").read_text()
    assert "flop_2" in text and "QN" in text


def test_unknown_cell_fails(tmp_path):
    netlist = tmp_path / "unknown.v"
    text = NETLIST.read_text()
    assert "BUFx2_ASAP7_75t_SL" in text
    netlist.write_text(text.replace("BUFx2_ASAP7_75t_SL", "BUFx2_OTHER_CELL", 1))
    result = run_script(tmp_path, netlist)
    assert result.returncode == 1
    assert "no model for BUFx2_OTHER_CELL" in result.stdout


def test_failed_run_fails(tmp_path):
    # The bench never prints what a good run prints
    result = run_script(tmp_path, NETLIST, BENCH.replace('$display("SMALL DONE");', ""))
    assert result.returncode == 1
    assert "the run failed" in result.stdout
