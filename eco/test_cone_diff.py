# =====================================================================
# test_cone_diff.py : cone comparison and control point search
# =====================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BASE = CASES / "cone_small_base.v"
CHANGED = CASES / "cone_small_changed.v"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                          capture_output=True, text=True)


def test_same_netlist_has_no_change(tmp_path):
    output = tmp_path / "diff.txt"
    result = run("cone_diff.py", BASE, BASE, "--output", output)
    assert result.returncode == 0
    assert output.read_text() == ""


def test_changed_register_is_found(tmp_path):
    output = tmp_path / "diff.txt"
    result = run("cone_diff.py", BASE, CHANGED, "--output", output)
    assert result.returncode == 0
    assert output.read_text().split("\n") == ["changed r1", ""]


def test_ignored_prefix_leaves_the_register_out(tmp_path):
    output = tmp_path / "diff.txt"
    run("cone_diff.py", BASE, CHANGED, "--ignore", "r1", "--output", output)
    assert output.read_text() == ""


def test_control_point_moves_only_loads_of_the_group(tmp_path):
    changed = tmp_path / "changed.txt"
    changed.write_text("changed r1\n")
    output = tmp_path / "control.txt"
    result = run("eco_control.py", BASE, "--changed", changed, "--value", "0", "--output", output)
    assert result.returncode == 0, result.stdout
    lines = output.read_text().splitlines()
    assert lines[0] in ("net c", "net n2")
    assert lines[1] == "value 0"
    assert [line for line in lines if line.startswith("load ")] == ["load g3 " + ("B" if lines[0] == "net c" else "A")]
    assert any(line.startswith("kept ") for line in lines)


def test_no_single_net_forces_one(tmp_path):
    changed = tmp_path / "changed.txt"
    changed.write_text("changed r1\n")
    output = tmp_path / "control.txt"
    result = run("eco_control.py", BASE, "--changed", changed, "--value", "1", "--output", output)
    assert result.returncode == 1
    assert "no control point" in result.stdout
    assert not output.exists()


def test_list_with_other_differences_is_refused(tmp_path):
    changed = tmp_path / "changed.txt"
    changed.write_text("changed r1\nadded r9\n")
    result = run("eco_control.py", BASE, "--changed", changed, "--value", "0", "--output", tmp_path / "out.txt")
    assert result.returncode != 0
