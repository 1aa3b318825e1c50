# =====================================================================
# test_idle_power.py : idle power check on eight gated flops
# =====================================================================

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CYCLES = 200
HALF_PERIOD_PS = 370


def instance_pins():
    """Each instance with its pins and their nets, from the case layout."""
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


def run_check(tmp_path, idle, load, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "check_idle_power.py"), str(CASES / "power_small.def"),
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


def test_open_gate_when_idle_fails(tmp_path):
    load = write_vcd(tmp_path / "load.vcd", "tb/dut", enabled=True)
    result = run_check(tmp_path, load, load)
    assert result.returncode == 1
    assert "FAIL  idle power     100.00 % of full load" in result.stdout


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
