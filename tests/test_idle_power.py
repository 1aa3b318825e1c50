# =====================================================================
# test_idle_power.py : idle and full-load power on eight gated flops
# =====================================================================

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))
import cell_library  # noqa: E402

CYCLES = 200
HALF_PERIOD_PS = 370


def instance_pins():
    """Each instance with its pins and their nets, from the case layout.

    The layout with two flavors has the same nets, so the activity
    written here fits both.
    """
    text = (CASES / "power_small.def").read_text()
    pins = {}
    for net, body in re.findall(r"^\s*- (\S+) ((?:\( \S+ \S+ \) )+)", text.split("NETS")[1], re.M):
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            if instance != "PIN":
                pins.setdefault(instance, []).append((pin, net))
    return pins


def write_vcd(path, scope, enabled):
    """Clock running, and data moving through the flops only when enabled.

    Every pin of an instance is a variable in the instance's scope that
    shares the code of its net.
    """
    signals = ["clk", "enable", "gclk", "data_in"] + [f"q{index}" for index in range(8)] + ["data_out"]
    codes = {name: chr(33 + index) for index, name in enumerate(signals)}
    lines = ["$timescale 1ps $end"]
    lines += [f"$scope module {name} $end" for name in scope.split("/")]
    lines += [f"$var wire 1 {codes[name]} {name} $end" for name in signals]
    for instance, pins in instance_pins().items():
        lines.append(f"$scope module {instance} $end")
        lines += [f"$var wire 1 {codes[net]} {pin} $end" for pin, net in pins]
        lines.append("$upscope $end")
    lines += ["$upscope $end"] * len(scope.split("/"))
    lines += ["$enddefinitions $end", "#0", "$dumpvars"]
    values = {name: 0 for name in signals}
    values["enable"] = int(enabled)
    values["q0"] = values["q2"] = values["q4"] = values["q6"] = 1
    lines += [f"{value}{codes[name]}" for name, value in values.items()]
    lines.append("$end")
    for cycle in range(CYCLES):
        rise = 2 * cycle * HALF_PERIOD_PS + HALF_PERIOD_PS
        changes = [("clk", 1)]
        if enabled:
            changes.append(("gclk", 1))
            changes += [(name, 1 - values[name]) for name in signals[3:]]
        lines.append(f"#{rise}")
        for name, value in changes:
            values[name] = value
            lines.append(f"{value}{codes[name]}")
        lines.append(f"#{rise + HALF_PERIOD_PS}")
        lines.append(f"0{codes['clk']}")
        values["clk"] = 0
        if enabled:
            lines.append(f"0{codes['gclk']}")
            values["gclk"] = 0
    path.write_text("\n".join(lines) + "\n")
    return path


def run_check(tmp_path, idle, load, *extra, layout=CASES / "power_small.def"):
    command = [sys.executable, str(ROOT / "scripts" / "check_idle_power.py"), str(layout),
               "--sdc", str(CASES / "power_small.sdc"), "--idle", str(idle), "--idle-scope", "tb/dut",
               "--load", str(load), "--load-scope", "tb/dut", "--work", str(tmp_path / "work"), *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def test_gated_idle_passes(tmp_path):
    idle = write_vcd(tmp_path / "idle.vcd", "tb/dut", enabled=False)
    load = write_vcd(tmp_path / "load.vcd", "tb/dut", enabled=True)
    result = run_check(tmp_path, idle, load)
    assert result.returncode == 0, result.stdout
    assert "PASS  idle power" in result.stdout
    assert "wires estimated from placement" in result.stdout
    for corner in ("SS", "TT", "FF"):
        assert re.search(rf"^PASS  idle power     {corner}: \d+\.\d\d % of full load", result.stdout, re.M), result.stdout
        assert f"NOTE  load power     {corner}: " in result.stdout, result.stdout
    assert "not judged (no limit at this corner)" in result.stdout


def test_open_gate_when_idle_fails(tmp_path):
    load = write_vcd(tmp_path / "load.vcd", "tb/dut", enabled=True)
    result = run_check(tmp_path, load, load)
    assert result.returncode == 1
    for corner in ("SS", "TT", "FF"):
        assert f"FAIL  idle power     {corner}: 100.00 % of full load" in result.stdout, result.stdout


def test_wrong_scope_fails(tmp_path):
    idle = write_vcd(tmp_path / "idle.vcd", "idle_tb/dut", enabled=False)
    load = write_vcd(tmp_path / "load.vcd", "tb/dut", enabled=True)
    result = run_check(tmp_path, idle, load)
    assert result.returncode == 1
    assert "idle" in result.stdout and "FAIL" in result.stdout


def test_missing_activity_fails(tmp_path):
    load = write_vcd(tmp_path / "load.vcd", "tb/dut", enabled=True)
    result = run_check(tmp_path, tmp_path / "absent.vcd", load)
    assert result.returncode == 1
    assert "does not exist" in result.stdout


# ---------------------------------------------------------------------
# Full-load split and limit
# ---------------------------------------------------------------------
def activities(tmp_path):
    return (write_vcd(tmp_path / "idle.vcd", "tb/dut", enabled=False),
            write_vcd(tmp_path / "load.vcd", "tb/dut", enabled=True))


def split(stdout, corner="TT"):
    """Figures of one corner's split line by name, in mW."""
    head = f"load split {corner} "
    line = next(line for line in stdout.splitlines() if line.startswith(head))
    return {name: float(value) for name, value in re.findall(r"(\w[\w ]*?) (\d[\d.]*(?:e-\d+)?)", line[len(head):])}


def rvt_layout(tmp_path):
    text = (CASES / "power_vt.def").read_text().replace("BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_R")
    path = tmp_path / "power_rvt.def"
    path.write_text(text)
    return path


def test_load_under_limit_passes(tmp_path):
    result = run_check(tmp_path, *activities(tmp_path), "--load-maximum-mw", "25", layout=CASES / "power_vt.def")
    assert result.returncode == 0, result.stdout
    assert re.search(r"^PASS  load power     TT: 0\.0\d\d mW standard cells at full load \(at most 25 mW\)$",
                     result.stdout, re.M), result.stdout
    figures = split(result.stdout)
    assert figures["leakage LVT"] > 0.0 and figures["leakage SLVT"] > 0.0, result.stdout
    assert figures["clock"] > 0.0 and figures["sequential"] > 0.0, result.stdout
    assert "0.00 % and 0.00 % from the group report" in result.stdout


def test_load_over_limit_fails(tmp_path):
    result = run_check(tmp_path, *activities(tmp_path), "--load-maximum-mw", "0.02", layout=CASES / "power_vt.def")
    assert result.returncode == 1
    assert "PASS  idle power" in result.stdout
    assert re.search(r"^FAIL  load power     TT: 0\.0\d\d mW standard cells at full load \(at most 0\.02 mW\)$",
                     result.stdout, re.M), result.stdout


def test_other_flavor_has_own_leakage(tmp_path):
    platform = cell_library.PLATFORM
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    libraries = cell_library.cell_libraries(platform, vts=("LVT", "SLVT", "RVT"), corner="TT")
    options = [word for path in lefs for word in ("--lef", path)]
    options += [word for path in libraries for word in ("--liberty", path)] + ["--corner", "TT"]
    result = run_check(tmp_path, *activities(tmp_path), *options, layout=rvt_layout(tmp_path))
    assert result.returncode == 0, result.stdout
    figures = split(result.stdout)
    assert figures["leakage RVT"] > 0.0 and figures["leakage SLVT"] > 0.0, result.stdout


def test_cell_without_model_fails(tmp_path):
    platform = cell_library.PLATFORM
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    options = [word for path in lefs for word in ("--lef", path)]
    result = run_check(tmp_path, *activities(tmp_path), *options, "--corner", "TT", layout=rvt_layout(tmp_path))
    assert result.returncode == 1
    assert "FAIL  load power     TT: no Liberty model for buf_0 (BUFx2_ASAP7_75t_R) and 0 other cells" in result.stdout


def filtered_openroad(tmp_path, edit):
    """The real session, with its log passed through an edit of each line."""
    wrapper = tmp_path / "openroad_edited"
    wrapper.write_text(f"#!{sys.executable}\n"
                       "import re, subprocess, sys\n"
                       "result = subprocess.run(['openroad'] + sys.argv[1:], capture_output=True, text=True)\n"
                       "for line in result.stdout.splitlines():\n"
                       f"    line = {edit}\n"
                       "    if line is not None:\n"
                       "        print(line)\n"
                       "sys.exit(result.returncode)\n")
    wrapper.chmod(0o755)
    return str(wrapper)


def test_missing_instance_report_fails(tmp_path):
    wrapper = filtered_openroad(tmp_path, "None if line.startswith('instance power end') else line")
    result = run_check(tmp_path, *activities(tmp_path), "--load-maximum-mw", "25", "--openroad", wrapper,
                       layout=CASES / "power_vt.def")
    assert result.returncode == 1
    assert "FAIL  load power     SS: no instance power report" in result.stdout
    assert "PASS  load power" not in result.stdout


def test_leakage_mismatch_fails(tmp_path):
    # Leakage of the clock gate raised tenfold in the instance report only
    edit = r"re.sub(r'^(\s*\S+\s+\S+\s+)(\S+)(\s+\S+\s+gate_0)$', " \
           r"lambda m: m.group(1) + f'{float(m.group(2)) * 10:e}' + m.group(3), line)"
    result = run_check(tmp_path, *activities(tmp_path), "--load-maximum-mw", "25",
                       "--openroad", filtered_openroad(tmp_path, edit), layout=CASES / "power_vt.def")
    assert result.returncode == 1
    assert "FAIL  load power     SS: leakage by instance and by group are more than 1 % apart" in result.stdout
    assert "PASS  load power" not in result.stdout


# ---------------------------------------------------------------------
# Each corner judged alone
# ---------------------------------------------------------------------
def shares(stdout):
    return {corner: float(value) for corner, value in
            re.findall(r"^(?:PASS|FAIL)  idle power     (\w+): (\d+\.\d\d) % of full load", stdout, re.M)}


def test_one_corner_over_fails(tmp_path):
    # Leakage weighs more at the slow corner, so its idle share is the
    # largest. A limit between it and the others fails that corner alone.
    idle, load = activities(tmp_path)
    first = run_check(tmp_path, idle, load, layout=CASES / "power_vt.def")
    assert first.returncode == 0, first.stdout
    figures = shares(first.stdout)
    assert sorted(figures) == ["FF", "SS", "TT"], first.stdout
    worst = max(figures, key=figures.get)
    others = [corner for corner in figures if corner != worst]
    assert figures[worst] > max(figures[corner] for corner in others) + 0.02, first.stdout
    limit = (figures[worst] + max(figures[corner] for corner in others)) / 2
    result = run_check(tmp_path, idle, load, "--maximum", f"{limit:.3f}", layout=CASES / "power_vt.def")
    assert result.returncode == 1, result.stdout
    assert f"FAIL  idle power     {worst}: " in result.stdout, result.stdout
    for corner in others:
        assert f"PASS  idle power     {corner}: " in result.stdout, result.stdout
    assert f"FAIL  idle power     worst corner {worst}" in result.stdout, result.stdout


def test_corner_without_libraries_fails(tmp_path):
    result = run_check(tmp_path, *activities(tmp_path), "--corner", "TT", "--corner", "XX")
    assert result.returncode == 1
    assert "FAIL  idle power     no standard-cell Liberty files for corner XX" in result.stdout


def test_corner_without_parasitics_fails(tmp_path):
    spef = tmp_path / "wires.spef"
    spef.write_text("")
    result = run_check(tmp_path, *activities(tmp_path), "--spef", f"SS={spef}", "--spef", f"TT={spef}")
    assert result.returncode == 1
    assert "FAIL  idle power     no parasitics for corner FF" in result.stdout
