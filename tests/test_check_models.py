# =====================================================================
# test_check_models.py : timing models against the flat block
# =====================================================================

import functools
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "check_models.py"
VIEW = "small_func_SS"

sys.path.insert(0, str(ROOT / "scripts"))
import check_models  # noqa: E402


@functools.lru_cache(maxsize=1)
def timing_tool():
    """The layout tool of the tool make include, which the check runs."""
    rule = "tool:\n\t@echo $(LAYOUT_TOOL)\n"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", "tool"],
                            input=rule, capture_output=True, text=True, cwd=ROOT, timeout=60)
    assert result.returncode == 0, result.stderr
    return result.stdout.strip()


def handoff(tmp_path, ports=None, latency=None):
    """A hand-off folder with the small view, its reports edited as given."""
    folder = tmp_path / "handoff"
    (folder / "reports").mkdir(parents=True)
    shutil.copy(CASES / "models_small.lib", folder / f"{VIEW}.lib")
    (folder / "reports" / f"{VIEW}_ports.tsv").write_text(
        ports if ports is not None else (CASES / "models_small_ports.tsv").read_text())
    (folder / "reports" / f"{VIEW}_clock_latency.txt").write_text(
        latency if latency is not None else (CASES / "models_small_clock_latency.txt").read_text())
    return folder


def check(tmp_path, folder, *extra, tool=None):
    command = [sys.executable, str(SCRIPT), "--handoff", str(folder), "--view", f"func,SS,{VIEW}",
               "--mode", f"func={CASES / 'models_small.sdc'}", "--cell", "small_block",
               "--tool", tool or timing_tool(), "--threads", "1", "--work", str(tmp_path / "work"), *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def edited_ports(old, new):
    text = (CASES / "models_small_ports.tsv").read_text()
    assert old in text
    return text.replace(old, new, 1)


# ---------------------------------------------------------------------
# Constraints of the top
# ---------------------------------------------------------------------
REFERENCE = ("u_core.mid_q/CLK", 296.4, 341.0)


def test_top_constraints_of_the_grade():
    text = (ROOT / "constraints" / "sundance_scd_1500_func.sdc").read_text()
    sdc, derates = check_models.top_constraints(text, REFERENCE, "func")
    assert derates == (0.95, 1.05)
    assert "create_clock -name clk_soc -period 666" in sdc
    assert "set_clock_uncertainty -setup 22 [get_clocks {clk clk_soc}]" in sdc
    assert "set outside {-clock clk_soc}" in sdc
    assert "at_mean_arrival" not in sdc and "sdc.tcl" not in sdc
    assert "sram_cells" not in sdc and "0.90" not in sdc
    assert "set_timing_derate -late  1.05 -cell_delay\n" in sdc
    assert "u_block" not in sdc
    assert "set_clock_latency -min 296.40 [get_clocks clk_soc]" in sdc
    assert "set_clock_latency -max 341.00 [get_clocks clk_soc]" in sdc
    assert "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]" in sdc


def test_budgets_without_mean_arrival_fail():
    text = (CASES / "models_small.sdc").read_text().replace("[at_mean_arrival clk]", "{-clock clk}")
    try:
        check_models.top_constraints(text, REFERENCE, "small")
    except check_models.CheckError as error:
        assert "no port budget counts from the mean clock arrival" in str(error)
    else:
        raise AssertionError("constraints without a mean arrival were taken")


def test_block_derate_used_elsewhere_fails():
    text = (CASES / "models_small.sdc").read_text() + "set_dont_use $memory_cells\n"
    try:
        check_models.top_constraints(text, REFERENCE, "small")
    except check_models.CheckError as error:
        assert "$memory_cells is used beyond the block's derates" in str(error)
    else:
        raise AssertionError("a dropped variable in use was taken")


def test_top_netlist_has_one_instance(tmp_path):
    model = check_models.read_model(str(CASES / "models_small.lib"), "small_block")
    assert model["clocks"] == ["clk"]
    assert model["tree"] == (180.0, 235.0)
    path = tmp_path / "top.v"
    check_models.write_top(str(path), model, "small_block", "model_top")
    text = path.read_text()
    assert text.count("small_block u_block") == 1
    assert "input [1:0] data;" in text and ".data(data)" in text and "output valid;" in text


# ---------------------------------------------------------------------
# Sessions on the small view
# ---------------------------------------------------------------------
def test_small_view_passes(tmp_path):
    result = check(tmp_path, handoff(tmp_path))
    assert result.returncode == 0, result.stdout
    assert f"PASS  models  {VIEW:<34} worst +3.4 ps at valid setup, 5 ports compared, 0 checks over 5.0 ps" \
        in result.stdout
    assert "(reference 190.0 to 210.0 ps," in result.stdout
    assert f"info  models  {VIEW:<34} largest reconvergence credit of the flat block: " \
        "setup 4.0 ps at valid, hold 6.0 ps at valid" in result.stdout
    table = (tmp_path / "work" / "models.txt").read_text().splitlines()
    assert len(table) == 6
    spare = [line for line in table if line.split()[1] == "spare"]
    assert spare and spare[0].split()[3:] == ["none", "none", "-", "-", "none", "none", "-", "-", "ok"]
    valid = [line for line in table if line.split()[1] == "valid"]
    assert valid and valid[0].split()[3:] == ["427.2", "430.6", "+3.4", "4.0", "84.5", "82.6", "-1.9", "6.0", "ok"]


def test_difference_over_tolerance_fails(tmp_path):
    result = check(tmp_path, handoff(tmp_path, ports=edited_ports("ready\tinput\t512.2\t-12.5\t510.7", "ready\tinput\t512.2\t-12.5\t504.5")))
    assert result.returncode == 1
    assert "ready setup: top 510.7 ps, flat 504.5 ps, difference +6.2 ps" in result.stdout
    assert "1 checks over 5.0 ps" in result.stdout
    assert "FAIL  models  1 of 1 views differ from the flat block" in result.stdout


def test_missing_port_fails(tmp_path):
    result = check(tmp_path, handoff(tmp_path, ports=edited_ports("data[1]\tinput\t483.0\t-29.3\t481.0\t-31.3\n", "")))
    assert result.returncode == 1
    assert "data[1] is missing from the flat report" in result.stdout


def test_extra_port_fails(tmp_path):
    result = check(tmp_path, handoff(tmp_path, ports=edited_ports("spare\t", "enable\tinput\tnone\tnone\tnone\tnone\nspare\t")))
    assert result.returncode == 1
    assert "enable of the flat report is no port of the model" in result.stdout


def test_check_on_one_side_fails(tmp_path):
    result = check(tmp_path, handoff(tmp_path, ports=edited_ports("valid\toutput\t431.2\t90.5\t427.2", "valid\toutput\tnone\t90.5\tnone")))
    assert result.returncode == 1
    assert "valid setup: only the top has a check" in result.stdout
    result = check(tmp_path, handoff(tmp_path / "other", ports=edited_ports("spare\tinput\tnone\tnone\tnone\tnone",
                                                                            "spare\tinput\tnone\t12.0\tnone\t12.0")))
    assert result.returncode == 1
    assert "spare hold: only the flat block has a check" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = check(tmp_path, handoff(tmp_path, ports=edited_ports("ready\tinput\t512.2\t-12.5\t510.7",
                                                                  "ready\tinput\t512.2\t-12.5\t510.7 ps")))
    assert result.returncode == 1
    assert f"{VIEW}_ports.tsv line 4 is not understood: ready\tinput\t512.2\t-12.5\t510.7 ps" in result.stdout


def test_report_without_top_columns_fails(tmp_path):
    text = (CASES / "models_small_ports.tsv").read_text()
    ports = "\n".join("\t".join(line.split("\t")[:4]) for line in text.splitlines()) + "\n"
    result = check(tmp_path, handoff(tmp_path, ports=ports))
    assert result.returncode == 1
    assert f"{VIEW}_ports.tsv has no header line port direction setup_ps hold_ps setup_top_ps hold_top_ps" \
        in result.stdout


def test_check_with_credit_only_fails(tmp_path):
    result = check(tmp_path, handoff(tmp_path, ports=edited_ports("valid\toutput\t431.2\t90.5\t427.2",
                                                                  "valid\toutput\t431.2\t90.5\tnone")))
    assert result.returncode == 1
    assert "valid setup: the flat report has a check only with reconvergence credit" in result.stdout
    assert "valid setup: only the top has a check" in result.stdout


def test_missing_mean_arrival_fails(tmp_path):
    latency = (CASES / "models_small_clock_latency.txt").read_text().replace("mean register clock arrival 200.0", "")
    result = check(tmp_path, handoff(tmp_path, latency=latency))
    assert result.returncode == 1
    assert "0 lines of mean register clock arrival" in result.stdout


def test_missing_budget_reference_fails(tmp_path):
    latency = (CASES / "models_small_clock_latency.txt").read_text().replace("budget reference", "reference")
    result = check(tmp_path, handoff(tmp_path, latency=latency))
    assert result.returncode == 1
    assert "0 lines of budget reference" in result.stdout


def test_unparsed_budget_reference_fails(tmp_path):
    latency = (CASES / "models_small_clock_latency.txt").read_text().replace("late 210.0", "late 210.0 ps")
    result = check(tmp_path, handoff(tmp_path, latency=latency))
    assert result.returncode == 1
    assert "line not understood: budget reference u_core.mid_q/CLK early 190.0 late 210.0 ps" in result.stdout


def test_budget_reference_early_after_late_fails(tmp_path):
    latency = (CASES / "models_small_clock_latency.txt").read_text().replace("early 190.0", "early 215.0")
    result = check(tmp_path, handoff(tmp_path, latency=latency))
    assert result.returncode == 1
    assert "budget reference arrives early at 215.0 ps and late at 210.0 ps" in result.stdout


def test_insertion_outside_the_model_fails(tmp_path):
    latency = (CASES / "models_small_clock_latency.txt").read_text().replace("arrival 200.0", "arrival 260.0")
    result = check(tmp_path, handoff(tmp_path, latency=latency))
    assert result.returncode == 1
    assert "insertion delay 260.0 ps lies outside the model's clock tree paths, 180.0 to 235.0 ps" in result.stdout


def test_missing_model_fails(tmp_path):
    folder = handoff(tmp_path)
    (folder / f"{VIEW}.lib").unlink()
    result = check(tmp_path, folder)
    assert result.returncode == 1
    assert f"{VIEW}.lib" in result.stdout and "No such file" in result.stdout


def test_substitute_model_is_checked(tmp_path):
    # A model whose output rises 10 ps later, 10.5 ps with the late derate
    text = (CASES / "models_small.lib").read_text().replace('values ("320.0")', 'values ("330.0")')
    slower = tmp_path / "slower.lib"
    slower.write_text(text)
    result = check(tmp_path, handoff(tmp_path), "--model", f"{VIEW}={slower}")
    assert result.returncode == 1
    assert "valid setup: top 420.1 ps, flat 427.2 ps, difference -7.1 ps" in result.stdout


# ---------------------------------------------------------------------
# Sessions that cannot run
# ---------------------------------------------------------------------
def fake_tool(tmp_path, name, body):
    tool = tmp_path / name
    tool.write_text("#!/bin/sh\n" + body + "\n")
    tool.chmod(0o755)
    return str(tool)


def test_missing_tool_fails(tmp_path):
    result = check(tmp_path, handoff(tmp_path), tool=str(tmp_path / "no_such_tool"))
    assert result.returncode == 1
    assert "no_such_tool is not installed" in result.stdout


def test_crashed_session_fails(tmp_path):
    result = check(tmp_path, handoff(tmp_path), tool=fake_tool(tmp_path, "crash", "exit 139"))
    assert result.returncode == 1
    assert "the timing session ended with exit 139" in result.stdout


def test_silent_session_fails(tmp_path):
    result = check(tmp_path, handoff(tmp_path), tool=fake_tool(tmp_path, "silent", "exit 0"))
    assert result.returncode == 1
    assert f"{VIEW}_top.tsv is missing or cannot be read" in result.stdout


def test_session_time_out_fails(tmp_path):
    result = check(tmp_path, handoff(tmp_path), "--timeout", "1", tool=fake_tool(tmp_path, "slow", "sleep 30"))
    assert result.returncode == 1
    assert "the timing session ended with a time-out after 1 s" in result.stdout
