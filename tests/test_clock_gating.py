# =====================================================================
# test_clock_gating.py : gated flop share on a small netlist
# =====================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
GOOD = ROOT / "tests" / "cases" / "gating_small.v"


def run_check(netlist):
    command = [sys.executable, str(ROOT / "scripts" / "check_clock_gating.py"), str(netlist)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def edited(tmp_path, old, new):
    text = GOOD.read_text()
    assert old in text
    path = tmp_path / "edited.v"
    path.write_text(text.replace(old, new, 1))
    return path


def test_nine_of_ten_gated_passes():
    result = run_check(GOOD)
    assert result.returncode == 0, result.stdout
    assert "10 in all, 9 behind 2 clock gates, 1 on the clock port" in result.stdout
    assert "PASS  gated flops    90.00 %" in result.stdout


def test_second_ungated_flop_fails(tmp_path):
    bad = edited(tmp_path, "flop_8 (.CLK(gclk_b)", "flop_8 (.CLK(clk)")
    result = run_check(bad)
    assert result.returncode == 1
    assert "FAIL  gated flops    80.00 %" in result.stdout


def test_clock_through_logic_is_not_gated(tmp_path):
    # An AND gate in the clock path is not a clock gate
    text = GOOD.read_text().replace(
        " // Flops\n",
        " wire gclk_and;\n AND2x2_ASAP7_75t_L and_0 (.A(clk), .B(enable), .Y(gclk_and));\n\n // Flops\n", 1)
    bad = tmp_path / "edited.v"
    bad.write_text(text.replace("flop_7 (.CLK(gclk_b)", "flop_7 (.CLK(gclk_and)", 1))
    result = run_check(bad)
    assert result.returncode == 1
    assert "1 clocked from logic, such as flop_7 (and_0)" in result.stdout


def test_tied_clock_is_not_gated(tmp_path):
    # A spare flop clocked from its tie cell stays in the count as ungated
    text = GOOD.read_text().replace(
        " // Flops\n",
        " wire spare_0_low;\n TIELOx1_ASAP7_75t_L spare_0_tielox1_0 (.L(spare_0_low));\n"
        " SDFHx1_ASAP7_75t_L spare_0_sdfhx1_0 (.CLK(spare_0_low), .D(spare_0_low), .SE(spare_0_low),"
        " .SI(spare_0_low));\n\n // Flops\n", 1)
    bad = tmp_path / "edited.v"
    bad.write_text(text)
    result = run_check(bad)
    assert result.returncode == 1
    assert "11 in all, 9 behind 2 clock gates, 1 on the clock port" in result.stdout
    assert "1 clocked from logic, such as spare_0_sdfhx1_0 (spare_0_tielox1_0)" in result.stdout
    assert "FAIL  gated flops    81.82 %" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run_check(tmp_path / "absent.v")
    assert result.returncode == 1
