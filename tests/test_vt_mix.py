# =====================================================================
# test_vt_mix.py : SLVT share on a small layout
# =====================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "vt_small.def"


def run_check(layout, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "check_vt_mix.py"), str(layout),
               "--settings", str(ROOT / "flow" / "settings.tcl"), *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_three_of_ten_fails():
    # Counted with the taps and the macro it would be 23 %, under the limit
    result = run_check(CASE)
    assert result.returncode == 1
    assert "10 standard cells (7 LVT, 3 SLVT), 3 taps, fill, decaps and macros" in result.stdout
    assert "FAIL  slvt share     30.00 % of standard cells (at most 28 %)" in result.stdout


def test_two_of_ten_passes(tmp_path):
    text = CASE.read_text()
    old = "cell_7 SDFHx1_ASAP7_75t_SL"
    assert old in text
    good = tmp_path / "good.def"
    good.write_text(text.replace(old, "cell_7 SDFHx1_ASAP7_75t_L", 1))
    result = run_check(good)
    assert result.returncode == 0, result.stdout
    assert "PASS  slvt share     20.00 %" in result.stdout


def test_netlist_input(tmp_path):
    netlist = tmp_path / "small.v"
    netlist.write_text("module small (a, y);\n input a;\n output y;\n wire b;\n"
                       " INVx1_ASAP7_75t_SL u0 (.A(a), .Y(b));\n INVx1_ASAP7_75t_L u1 (.A(b), .Y(y));\n"
                       " TAPCELL_ASAP7_75t_L tap ();\nendmodule\n")
    result = run_check(netlist)
    assert result.returncode == 1
    assert "50.00 % of standard cells" in result.stdout


def test_missing_layout_fails(tmp_path):
    result = run_check(tmp_path / "absent.def")
    assert result.returncode == 1
