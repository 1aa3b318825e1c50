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


# ---------------------------------------------------------------------
# Kept outline and pin plan
# ---------------------------------------------------------------------
KEPT = CASES / "floorplan_kept.tcl"
PLAN = CASES / "floorplan_kept_pins.txt"

# Rows across the macro bands, so that the rows span the whole core
FULL_ROWS = ("ROW ROW_0 coresite 2000 44000 N DO 800 BY 1 STEP 200 0 ;",
             "ROW ROW_low coresite 2000 2000 N DO 800 BY 1 STEP 200 0 ;\n"
             "ROW ROW_high coresite 2000 101000 FS DO 800 BY 1 STEP 200 0 ;\n"
             "ROW ROW_0 coresite 2000 44000 N DO 800 BY 1 STEP 200 0 ;")


def run_kept(def_file, settings=KEPT):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(def_file),
               "--settings", str(settings), "--lef", str(CASES / "floorplan_small.lef"), "--chains"]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def kept_layout(tmp_path, old=None, new=None):
    path = edited(tmp_path, *FULL_ROWS)
    return edited(tmp_path, old, new, base=path) if old else path


def kept_settings(tmp_path, plan_text=None, extra=""):
    text = KEPT.read_text() + extra
    if plan_text is not None:
        plan = tmp_path / "plan.txt"
        plan.write_text(plan_text)
        text += f"set pin_plan               {plan}\n"
    path = tmp_path / "settings.tcl"
    path.write_text(text)
    return path


def line_of(result, name):
    return next(line for line in result.stdout.splitlines() if line[6:].startswith(name + " "))


def test_outline_and_plan_not_held_pass():
    result = run_check(GOOD)
    assert result.returncode == 0, result.stdout
    assert "core_size is empty, so the outline is not held" in line_of(result, "outline")
    assert "pin_plan is empty, so no plan is held" in line_of(result, "pin plan")


def test_kept_outline_and_plan_pass(tmp_path):
    result = run_kept(kept_layout(tmp_path))
    assert result.returncode == 0, result.stdout
    assert line_of(result, "outline").startswith(
        "PASS  outline        core 160.000 x 100.000 um from the rows, which match DIEAREA less the margin")
    assert "5 ports as in tests/cases/floorplan_kept_pins.txt" in line_of(result, "pin plan")


def test_rows_short_of_the_die_fail():
    # The plain small layout has rows only in the center band
    result = run_kept(GOOD)
    assert result.returncode == 1
    assert failed_checks(result) == ["outline"]
    assert "rows span (2.000 44.000) (162.000 60.000), DIEAREA less 2.0 um gives" in result.stdout


def test_die_grown_fails(tmp_path):
    bad = kept_layout(tmp_path, "( 164000 104000 )", "( 164000 104500 )")
    result = run_kept(bad)
    assert result.returncode == 1
    assert failed_checks(result) == ["outline"]
    assert "die 164.000 x 104.500 um, held 164.000 x 104.000" in result.stdout


def test_core_size_changed_fails(tmp_path):
    settings = kept_settings(tmp_path, extra="set core_size              {160.000 99.500}\n")
    result = run_kept(kept_layout(tmp_path), settings)
    assert result.returncode == 1
    assert failed_checks(result) == ["outline"]
    assert "core 160.000 x 100.000 um, held 160.000 x 99.500" in result.stdout


def test_core_size_of_one_number_fails(tmp_path):
    settings = kept_settings(tmp_path, extra="set core_size              {160.000}\n")
    result = run_kept(kept_layout(tmp_path), settings)
    assert result.returncode == 1
    assert failed_checks(result) == ["outline"]


def test_moved_pin_fails(tmp_path):
    bad = kept_layout(tmp_path, "PLACED ( 164000 48000 )", "PLACED ( 164000 48100 )")
    result = run_kept(bad)
    assert result.returncode == 1
    assert failed_checks(result) == ["pin"]
    assert line_of(result, "pin plan").endswith(
        "1 difference from tests/cases/floorplan_kept_pins.txt: "
        "scan_out[0] at (164.000 48.100), plan (164.000 48.000)")


def test_pin_layer_and_size_fail(tmp_path):
    bad = kept_layout(tmp_path, "LAYER M4 ( -50 -12 ) ( 50 12 ) + PLACED ( 0 52000 )",
                      "LAYER M5 ( -12 -50 ) ( 12 50 ) + PLACED ( 0 52000 )")
    result = run_kept(bad)
    assert result.returncode == 1
    assert failed_checks(result) == ["pin"]
    assert "2 differences" in result.stdout
    assert "clk on M5, plan M4" in result.stdout
    assert "clk is 0.024 x 0.100 um, plan 0.100 x 0.024" in result.stdout


def test_plan_differences_listed_up_to_five(tmp_path):
    # Every planned pin one um high, one port missing from the plan, two
    # ports missing from the layout
    lines = [line for line in PLAN.read_text().splitlines() if not line.startswith("#")]
    shifted = []
    for line in lines[1:]:
        name, layer, x, y, width, height = line.split()
        shifted.append(f"{name} {layer} {x} {float(y) + 1:.3f} {width} {height}")
    shifted += ["extra_a M4 0.000 10.000 0.100 0.024", "extra_b M4 0.000 12.000 0.100 0.024"]
    settings = kept_settings(tmp_path, "\n".join(shifted) + "\n")
    result = run_kept(kept_layout(tmp_path), settings)
    assert result.returncode == 1
    assert failed_checks(result) == ["pin"]
    detail = line_of(result, "pin plan")
    assert "7 differences" in detail
    assert detail.count(" plan (") + detail.count("not in the") == 5
    assert "clk not in the plan" not in detail


def test_unparsed_plan_line_fails(tmp_path):
    plan = PLAN.read_text().replace("0.100   0.024\n", "0.100\n", 1)
    result = run_kept(kept_layout(tmp_path), kept_settings(tmp_path, plan))
    assert result.returncode == 1
    assert failed_checks(result) == ["pin"]
    assert "line 3 not parsed: clk M4 0.000 52.000 0.100" in " ".join(line_of(result, "pin plan").split())


def test_missing_plan_fails(tmp_path):
    settings = kept_settings(tmp_path, extra=f"set pin_plan               {tmp_path / 'absent.txt'}\n")
    result = run_kept(kept_layout(tmp_path), settings)
    assert result.returncode == 1
    assert failed_checks(result) == ["pin"]
    assert "absent.txt" in line_of(result, "pin plan")
