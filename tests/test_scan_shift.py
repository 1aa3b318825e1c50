# =====================================================================
# test_scan_shift.py : scan shift check on two short chains
# =====================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
GOOD = ROOT / "tests" / "cases" / "scan_small.v"


def run_check(netlist, work):
    command = [sys.executable, str(ROOT / "scripts" / "check_scan_shift.py"), str(netlist),
               "--chains", "2", "--work", str(work), "--threads", "2"]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def edited(tmp_path, old, new):
    text = GOOD.read_text()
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


def test_missing_netlist_fails(tmp_path):
    result = run_check(tmp_path / "absent.v", tmp_path / "work")
    assert result.returncode == 1
    assert "does not exist" in result.stdout
