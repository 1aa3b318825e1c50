# =====================================================================
# test_pin_slew.py : SRAM input and output port slew check
# =====================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "check_pin_slew.py"
LIBERTY = CASES / "pin_slew_ram.lib"
PASSING = CASES / "pin_slew_pass.rpt"
FAILING = CASES / "pin_slew_fail.rpt"

sys.path.insert(0, str(ROOT / "scripts"))
import check_pin_slew  # noqa: E402

SRAM_INPUTS = ["we_in", "ce_in"] + [f"addr_in[{bit}]" for bit in range(7)] + [f"wd_in[{bit}]" for bit in range(64)]


def judge(*reports, liberty=LIBERTY, work, extra=()):
    command = [sys.executable, str(SCRIPT), "--reports", *map(str, reports), "--liberty", str(liberty),
               "--work", str(work), *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def edited(tmp_path, old, new, base=PASSING, name="edited.rpt"):
    text = base.read_text()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new, 1))
    return path


# ---------------------------------------------------------------------
# Limits from the Liberty index
# ---------------------------------------------------------------------
def test_limits_follow_each_pin_index():
    # ce_in's own constraint index ends at 150 ps. The clock's delay
    # tables override a template that ends at 1000 ns.
    limits = check_pin_slew.input_limits(str(LIBERTY))
    assert limits == {"pin_slew_ram": {"clk": 227.0, "ce_in": 150.0, "addr_in[1]": 227.0, "addr_in[0]": 227.0}}


def test_sram_limits_are_227_ps():
    for path in check_pin_slew.sram_libraries(str(ROOT / "flow" / "settings.tcl")):
        for pins in check_pin_slew.input_limits(path).values():
            assert set(pins.values()) == {227.0}
            assert "clk" in pins


def test_pin_without_index_fails(tmp_path):
    text = LIBERTY.read_text()
    old = "    pin(ce_in) {"
    assert old in text
    broken = tmp_path / "broken.lib"
    broken.write_text(text.replace(old, "    pin(we_in) {\n        direction : input;\n    }\n" + old, 1))
    result = judge(PASSING, liberty=broken, work=tmp_path / "work")
    assert result.returncode == 1
    assert "FAIL  pin slew        SRAM limits cannot be read" in result.stdout
    assert "no transition index for pin_slew_ram/we_in" in result.stdout


def test_missing_liberty_fails(tmp_path):
    result = judge(PASSING, liberty=tmp_path / "absent.lib", work=tmp_path / "work")
    assert result.returncode == 1
    assert "SRAM limits cannot be read" in result.stdout


# ---------------------------------------------------------------------
# Judging session reports
# ---------------------------------------------------------------------
def test_passing_report(tmp_path):
    result = judge(PASSING, work=tmp_path / "work")
    assert result.returncode == 0, result.stdout
    assert "limit      pin_slew_ram inputs 150.0 to 227.0 ps (4 pins, clk included)" in result.stdout
    assert ("PASS  pin slew        SS func       0 of 4 SRAM inputs over (worst 226.9 ps at u_ram/addr_in[1]), "
            "0 of 2 output ports over (worst 310.0 ps at res_out)") in result.stdout
    table = (tmp_path / "work" / "pin_slew.txt").read_text().splitlines()
    assert len(table) == 7


def test_failing_report(tmp_path):
    result = judge(PASSING, FAILING, work=tmp_path / "work")
    assert result.returncode == 1
    assert "FAIL  sram pin slew   SS scan_shift u_ram/addr_in[1]  240.0 ps (limit 227.0)" in result.stdout
    assert "FAIL  sram pin slew   SS scan_shift u_ram/ce_in  150.3 ps (limit 150.0)" in result.stdout
    assert "FAIL  port slew       SS scan_shift res_out  400.0 ps (limit 320.0)" in result.stdout
    assert "PASS  pin slew        SS func " in result.stdout
    assert "FAIL  pin slew        1 of 2 corner and mode runs fail" in result.stdout


def test_unparsed_line_fails(tmp_path):
    bad = edited(tmp_path, "ready 35.200 30.100 1", "ready 35.200 30.100 1\nWarning: ready has no driver")
    result = judge(bad, work=tmp_path / "work")
    assert result.returncode == 1
    assert "FAIL  pin slew        edited.rpt line 14 is not understood: Warning: ready has no driver" in result.stdout


def test_missing_section_fails(tmp_path):
    text = PASSING.read_text()
    cut = tmp_path / "cut.rpt"
    cut.write_text(text[:text.index("section output_ports")])
    result = judge(cut, work=tmp_path / "work")
    assert result.returncode == 1
    assert "FAIL  pin slew        cut.rpt has no output_ports section" in result.stdout


def test_short_section_fails(tmp_path):
    bad = edited(tmp_path, "u_ram pin_slew_ram addr_in[0] 98.000 97.500 1\n", "")
    result = judge(bad, work=tmp_path / "work")
    assert result.returncode == 1
    assert "4 rows announced, 3 read" in result.stdout


def test_missing_pin_fails(tmp_path):
    bad = edited(tmp_path, "u_ram pin_slew_ram addr_in[0] 98.000 97.500 1\nend sram_inputs 4", "end sram_inputs 3")
    result = judge(bad, work=tmp_path / "work")
    assert result.returncode == 1
    assert "u_ram lacks 1 of its inputs (addr_in[0] first)" in result.stdout


def test_zero_slew_fails(tmp_path):
    bad = edited(tmp_path, "addr_in[0] 98.000 97.500 1", "addr_in[0] 0.000 0.000 1")
    result = judge(bad, work=tmp_path / "work")
    assert result.returncode == 1
    assert "FAIL  sram pin slew   SS func       u_ram/addr_in[0]  no slew" in result.stdout


def test_net_outside_the_spef_fails(tmp_path):
    bad = edited(tmp_path, "ready 35.200 30.100 1", "ready 35.200 30.100 0")
    result = judge(bad, work=tmp_path / "work")
    assert result.returncode == 1
    assert "FAIL  port slew       SS func       ready  not in the SPEF" in result.stdout


def test_estimated_wires_fail_unless_asked(tmp_path):
    bad = edited(tmp_path, "parasitics extracted", "parasitics estimated")
    result = judge(bad, work=tmp_path / "work")
    assert result.returncode == 1
    assert "wires estimated, not extracted" in result.stdout
    result = judge(bad, work=tmp_path / "work", extra=["--estimate"])
    assert result.returncode == 0, result.stdout


def test_macro_outside_the_sram_list_fails(tmp_path):
    bad = edited(tmp_path, "macros 1", "macros 2")
    result = judge(bad, work=tmp_path / "work")
    assert result.returncode == 1
    assert "2 macros in the layout, 1 of them SRAMs of the settings" in result.stdout


def test_sram_without_limits_fails(tmp_path):
    bad = edited(tmp_path, "macros 1", "macros 2")
    bad = edited(tmp_path, "end sram_inputs 4", "u_other other_ram clk 20.000 20.000 1\nend sram_inputs 5",
                 base=bad, name="other.rpt")
    result = judge(bad, work=tmp_path / "work")
    assert result.returncode == 1
    assert "u_other is a other_ram, which has no Liberty limits" in result.stdout
    assert "macros in the layout" not in result.stdout


# ---------------------------------------------------------------------
# Sessions on a small layout
# ---------------------------------------------------------------------
def write_layout(path):
    """One SRAM, whose data inputs four buffers share, and one output port."""
    drivers = 4
    components = [("u_sram", "fakeram7_128x64", "FIXED ( 30000 10000 ) N"),
                  ("u_clock", "BUFx4_ASAP7_75t_L", "PLACED ( 2000 1080 ) N"),
                  ("u_out", "BUFx2_ASAP7_75t_L", "PLACED ( 12000 1080 ) N")]
    components += [(f"u_data_{index}", "BUFx16f_ASAP7_75t_L", f"PLACED ( {5000 + 1000 * index} 1080 ) N")
                   for index in range(drivers)]
    nets = [("clk", "( PIN clk ) ( u_clock A )"), ("sram_clk", "( u_clock Y ) ( u_sram clk )"),
            ("data", "( PIN data ) ( u_out A ) " + " ".join(f"( u_data_{index} A )" for index in range(drivers))),
            ("y", "( u_out Y ) ( PIN y )")]
    for index in range(drivers):
        loads = " ".join(f"( u_sram {pin} )" for pin in SRAM_INPUTS[index::drivers])
        nets.append((f"fanout_{index}", f"( u_data_{index} Y ) {loads}"))
    pins = [("clk", "INPUT", "( 0 5000 )"), ("data", "INPUT", "( 0 9000 )"), ("y", "OUTPUT", "( 60000 9000 )")]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN slew_small ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 40000 ) ;",
             "ROW ROW_0 asap7sc7p5t 1000 1080 N DO 900 BY 1 STEP 54 0 ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + {place} ;" for name, master, place in components]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
              f"      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED {place} N ;" for name, direction, place in pins]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    lines += [f"    - {name} {connections} + USE SIGNAL ;" for name, connections in nets]
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return nets


def write_spef(path, nets, capacitance, skip=()):
    """A star of one node and the given capacitance in fF for each net."""
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "slew_small"', '*DATE "0"', '*VENDOR "test"', '*PROGRAM "test"',
             '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS", "clk I", "data I",
             "y O", ""]
    for name, connections in nets:
        if name in skip:
            continue
        terminals = []
        for owner, pin in (item.split() for item in connections.strip("( )").split(" ) ( ")):
            terminals.append(pin if owner == "PIN" else f"{owner}:{pin}")
        driver, loads = terminals[0], terminals[1:]
        cap = capacitance.get(name, 1.0)
        lines += [f"*D_NET {name} {cap}", "*CONN"]
        lines.append(f"*P {driver} I" if ":" not in driver else f"*I {driver} O")
        lines += [f"*P {load} O" if ":" not in load else f"*I {load} I" for load in loads]
        lines += ["*CAP", f"1 {name}:1 {cap}", "*RES", f"1 {driver} {name}:1 20"]
        lines += [f"{index} {name}:1 {load} 1" for index, load in enumerate(loads, 2)]
        lines += ["*END", ""]
    path.write_text("\n".join(lines))


def run_sessions(tmp_path, capacitance, skip=()):
    layout = tmp_path / "small.def"
    spef = tmp_path / "small.spef"
    write_spef(spef, write_layout(layout), capacitance, skip)
    command = [sys.executable, str(SCRIPT), str(layout), "--spef", str(spef), "--corner", "SS",
               "--mode", f"func={CASES / 'pin_slew_small.sdc'}", "--work", str(tmp_path / "work"), "--threads", "1"]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def test_small_layout_passes(tmp_path):
    result = run_sessions(tmp_path, {"fanout_0": 5.0})
    assert result.returncode == 0, result.stdout
    assert "PASS  pin slew        SS func       0 of 74 SRAM inputs over" in result.stdout
    assert "0 of 1 output ports over" in result.stdout


def test_small_layout_fails(tmp_path):
    # 19 data inputs behind a loaded wire, and the port's net left out
    # of the parasitics
    result = run_sessions(tmp_path, {"fanout_0": 400.0}, skip=("y",))
    assert result.returncode == 1
    assert "FAIL  sram pin slew   SS func       u_sram/" in result.stdout
    assert "19 of 74 SRAM inputs over" in result.stdout
    assert "FAIL  port slew       SS func       y  not in the SPEF" in result.stdout
    report = (tmp_path / "work" / "SS_func.rpt").read_text()
    assert "u_sram fakeram7_128x64 clk " in report


# ---------------------------------------------------------------------
# Sessions that cannot run
# ---------------------------------------------------------------------
def run_without_session(tmp_path, *extra):
    layout = tmp_path / "small.def"
    spef = tmp_path / "small.spef"
    write_spef(spef, write_layout(layout), {})
    command = [sys.executable, str(SCRIPT), str(layout), "--spef", str(spef), "--corner", "SS",
               "--mode", f"func={CASES / 'pin_slew_small.sdc'}", "--work", str(tmp_path / "work"), *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_missing_layout_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "absent.def"), "--spef",
                             str(tmp_path / "small.spef"), "--mode", f"func={CASES / 'pin_slew_small.sdc'}",
                             "--work", str(tmp_path / "work")], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "absent.def does not exist" in result.stdout


def test_no_parasitics_fails(tmp_path):
    layout = tmp_path / "small.def"
    write_layout(layout)
    result = subprocess.run([sys.executable, str(SCRIPT), str(layout), "--mode", f"func={CASES / 'pin_slew_small.sdc'}",
                             "--work", str(tmp_path / "work")], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "no extracted parasitics named" in result.stdout


def test_missing_tool_fails(tmp_path):
    result = run_without_session(tmp_path, "--openroad", str(tmp_path / "no_such_tool"))
    assert result.returncode == 1
    assert "no_such_tool is not installed" in result.stdout


def test_crashed_session_fails(tmp_path):
    tool = tmp_path / "crashing_tool"
    tool.write_text("#!/bin/sh\necho 'Segmentation fault'\nexit 139\n")
    tool.chmod(0o755)
    result = run_without_session(tmp_path, "--openroad", str(tool))
    assert result.returncode == 1
    assert "SS_func.rpt: the session ended with exit 139" in result.stdout


def test_silent_session_fails(tmp_path):
    tool = tmp_path / "silent_tool"
    tool.write_text("#!/bin/sh\nexit 0\n")
    tool.chmod(0o755)
    result = run_without_session(tmp_path, "--openroad", str(tool))
    assert result.returncode == 1
    assert "SS_func.rpt was not written" in result.stdout


def test_session_time_out_fails(tmp_path):
    tool = tmp_path / "slow_tool"
    tool.write_text("#!/bin/sh\nsleep 30\n")
    tool.chmod(0o755)
    result = run_without_session(tmp_path, "--openroad", str(tool), "--timeout", "1")
    assert result.returncode == 1
    assert "the session ended with a time-out after 1 s" in result.stdout
