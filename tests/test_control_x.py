# =====================================================================
# test_control_x.py : four-state control check on a small stand-in
# =====================================================================

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
GOOD = ROOT / "tests" / "cases" / "control_x_small.sv"


def simulator():
    text = (ROOT / "tools" / "tools.mk").read_text()
    return re.search(r"^SIM_CMD\s*:?=\s*(.+)$", text, re.M).group(1).strip()


def run_check(design, tmp_path):
    files = tmp_path / "files.f"
    files.write_text(f"{design}\n")
    command = [sys.executable, str(ROOT / "scripts" / "check_control_x.py"),
               "--simulator", simulator(), "--files", str(files), "--cycles", "300",
               "--log", str(tmp_path / "control_x.log")]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=600)


def test_reset_outputs_pass(tmp_path):
    result = run_check(GOOD, tmp_path)
    assert result.returncode == 0, result.stdout
    assert "PASS  control X" in result.stdout
    assert "0 unknown control samples" in result.stdout


def test_unreset_valid_fails(tmp_path):
    # Without its reset the valid flag holds X until the first result beat
    text = GOOD.read_text()
    reset = "    if (!rst_n)\n      res_tvalid <= 1'b0;\n    else if"
    clear = "else if (res_tready)"
    assert reset in text and clear in text
    bad = tmp_path / "edited.sv"
    bad.write_text(text.replace(reset, "    if", 1).replace(clear, "else if (res_tready && res_tvalid)", 1))
    result = run_check(bad, tmp_path)
    assert result.returncode == 1
    assert "FAIL  control X      unknown control outputs after reset" in result.stdout
    assert "res_tvalid x" in result.stdout


def test_missing_stream_fails(tmp_path):
    files = tmp_path / "files.f"
    files.write_text(f"{GOOD}\n")
    command = [sys.executable, str(ROOT / "scripts" / "check_control_x.py"), "--simulator", simulator(),
               "--files", str(files), "--stream", str(tmp_path / "absent.in")]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=60)
    assert result.returncode == 1
    assert "does not exist" in result.stdout
