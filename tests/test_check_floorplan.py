# =====================================================================
# test_check_floorplan.py : floorplan check on a small layout
# =====================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
GOOD = CASES / "floorplan_small.def"
SPARES = CASES / "floorplan_spares.def"


def run_check(def_file, settings=CASES / "floorplan_small.tcl"):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(def_file),
               "--settings", str(settings), "--lef", str(CASES / "floorplan_small.lef"),
               "--lef", str(CASES / "floorplan_spares.lef"), "--chains"]
    return subprocess.run(command, capture_output=True, text=True)


def edited(tmp_path, old, new, base=GOOD):
    text = base.read_text()
    assert old in text
    path = tmp_path / "edited.def"
    path.write_text(text.replace(old, new, 1))
    return path


def failed_checks(result):
    return [line.split()[1] for line in result.stdout.splitlines() if line.startswith("FAIL")]


def test_good_layout_passes():
    result = run_check(GOOD)
    assert result.returncode == 0, result.stdout
    assert failed_checks(result) == []


def test_pin_on_wrong_side_fails(tmp_path):
    # res_tdata[0] belongs on the east edge
    bad = edited(tmp_path, "PLACED ( 164000 50000 )", "PLACED ( 0 50000 )")
    result = run_check(bad)
    assert result.returncode == 1
    assert failed_checks(result) == ["pin"]
    assert "res_tdata[0]" in result.stdout


def test_macro_turned_fails(tmp_path):
    bad = edited(tmp_path, "( 62000 62000 ) N", "( 62000 62000 ) S")
    result = run_check(bad)
    assert result.returncode == 1
    assert failed_checks(result) == ["orientation"]


def test_missing_halo_fails(tmp_path):
    bad = edited(tmp_path, "( 2000 62000 ) FN + HALO 2000 2000 2000 2000", "( 2000 62000 ) FN")
    result = run_check(bad)
    assert result.returncode == 1
    assert failed_checks(result) == ["keep-outs"]


def test_broken_chain_fails(tmp_path):
    bad = edited(tmp_path, "( flop_1 SI )", "( flop_1 D )")
    result = run_check(bad)
    assert result.returncode == 1
    assert failed_checks(result) == ["scan"]


def test_spare_flop_on_tie_passes():
    result = run_check(SPARES)
    assert result.returncode == 0, result.stdout
    assert "0 scan flops and 0 plain flops outside them, 1 spare flops left out" in result.stdout


def test_spare_flop_on_clock_fails(tmp_path):
    bad = edited(tmp_path, "( spare_0_sdfhx1_0 CLK ) ", "", base=SPARES)
    bad = edited(tmp_path, "( flop_1 CLK )", "( flop_1 CLK ) ( spare_0_sdfhx1_0 CLK )", base=bad)
    result = run_check(bad)
    assert result.returncode == 1
    assert failed_checks(result) == ["scan"]
    assert "spare flop spare_0_sdfhx1_0 on a clock, net clk" in result.stdout


def test_unnamed_flop_on_tie_fails(tmp_path):
    bad = tmp_path / "edited.def"
    bad.write_text(SPARES.read_text().replace("spare_0_sdfhx1_0", "flop_2"))
    result = run_check(bad)
    assert result.returncode == 1
    assert failed_checks(result) == ["scan"]
    assert "1 scan flops and 0 plain flops outside them, 0 spare flops left out" in result.stdout


def test_spare_prefix_from_settings(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text((CASES / "floorplan_small.tcl").read_text() + "set spare_prefix         eco_\n")
    result = run_check(SPARES, settings)
    assert result.returncode == 1
    assert "1 scan flops and 0 plain flops outside them, 0 spare flops left out" in result.stdout


def test_route_above_m7_fails(tmp_path):
    bad = edited(tmp_path, "NEW M4 ( 10000 47500 )", "NEW M8 ( 10000 47500 )")
    result = run_check(bad)
    assert result.returncode == 1
    assert failed_checks(result) == ["layers"]


def test_missing_layout_fails(tmp_path):
    result = run_check(tmp_path / "absent.def")
    assert result.returncode == 1
