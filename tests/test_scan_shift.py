# =====================================================================
# test_scan_shift.py : scan shift check on two short chains
# =====================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
GOOD = ROOT / "tests" / "cases" / "scan_small.v"
SPARES = ROOT / "tests" / "cases" / "scan_spares.v"


def run_check(netlist, work, *options):
    command = [sys.executable, str(ROOT / "scripts" / "check_scan_shift.py"), str(netlist),
               "--chains", "2", "--work", str(work), "--threads", "2", *options]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def edited(tmp_path, old, new, base=GOOD):
    text = base.read_text()
    assert old in text
    path = tmp_path / "edited.v"
    path.write_text(text.replace(old, new, 1))
    return path


def test_good_chains_shift(tmp_path):
    result = run_check(GOOD, tmp_path / "work")
    assert result.returncode == 0, result.stdout
    assert "PASS  scan shift     2 chains, 0 mismatched bits of 256" in result.stdout
    # A falling-edge flop behind a rising-edge one adds no cycle
    assert "latency 1 to 2" in result.stdout


def test_closed_clock_gate_fails(tmp_path):
    # The gate's test enable tied low keeps chain 1 from shifting
    bad = edited(tmp_path, ".ENA(enable), .SE(scan_en)", ".ENA(enable), .SE(enable)")
    result = run_check(bad, tmp_path / "work")
    assert result.returncode == 1
    assert "mismatched bits at scan_out" in result.stdout
    assert "on chain 1" in result.stdout


def test_broken_chain_fails(tmp_path):
    bad = edited(tmp_path, ".SI(q2_buffered)", ".SI(data_in)")
    result = run_check(bad, tmp_path / "work")
    assert result.returncode == 1
    assert "chain 1 ends without reaching its scan output after 1 flops" in result.stdout


def test_spare_flop_on_tie_shifts(tmp_path):
    result = run_check(SPARES, tmp_path / "work")
    assert result.returncode == 0, result.stdout
    assert "4 of 5 flops on them, 1 spare flops left out" in result.stdout
    assert "PASS  scan shift     2 chains, 0 mismatched bits of 256, 1 spare flops left out" in result.stdout


def test_spare_flop_on_clock_fails(tmp_path):
    bad = edited(tmp_path, "spare_0_sdfhx1_0 (.CLK(spare_0_low)", "spare_0_sdfhx1_0 (.CLK(clk)", base=SPARES)
    result = run_check(bad, tmp_path / "work")
    assert result.returncode == 1
    assert "spare flop spare_0_sdfhx1_0 on a clock, net clk" in result.stdout


def test_unnamed_flop_on_tie_fails(tmp_path):
    bad = tmp_path / "edited.v"
    bad.write_text(SPARES.read_text().replace("spare_0_sdfhx1_0", "flop_4"))
    result = run_check(bad, tmp_path / "work")
    assert result.returncode == 1
    assert "1 flops on no chain (flop_4)" in result.stdout


def test_other_spare_prefix_fails(tmp_path):
    result = run_check(SPARES, tmp_path / "work", "--spare-prefix", "eco_")
    assert result.returncode == 1
    assert "1 flops on no chain (spare_0_sdfhx1_0)" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run_check(tmp_path / "absent.v", tmp_path / "work")
    assert result.returncode == 1
    assert "does not exist" in result.stdout
