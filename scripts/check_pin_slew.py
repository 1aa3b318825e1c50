#!/usr/bin/env python3
# =====================================================================
# check_pin_slew.py : slew at the SRAM inputs and output ports
# =====================================================================

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "pin_slew.tcl")
CORNERS = ("SS", "TT", "FF")
TIME_SCALE = {"ps": 1.0, "ns": 1e3, "us": 1e6}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------
# Liberty groups
# ---------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_liberty(text):
    """The top group of a Liberty file as nested dicts."""
    tokens = liberty_tokens(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise CheckError(f"expected '{token}', found '{found}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                raise CheckError(f"'{name}' ends the file")
            if tokens[position] == ":":
                position += 1
                if position >= len(tokens):
                    raise CheckError(f"attribute '{name}' has no value")
                group["attributes"][name] = tokens[position].strip('"')
                position += 1
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = {"kind": name, "names": values, "attributes": {}, "complex": {}, "groups": []}
                    body(child)
                    expect("}")
                    group["groups"].append(child)
                else:
                    group["complex"][name] = values
            else:
                raise CheckError(f"unexpected '{tokens[position]}' after '{name}'")
            if position < len(tokens) and tokens[position] == ";":
                position += 1

    top = {"kind": "", "names": [], "attributes": {}, "complex": {}, "groups": []}
    body(top)
    if position != len(tokens):
        raise CheckError(f"unexpected '{tokens[position]}' at the top level")
    if len(top["groups"]) != 1 or top["groups"][0]["kind"] != "library":
        raise CheckError("no library group")
    return top["groups"][0]


def groups_of(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def index_values(values):
    numbers = []
    for value in values:
        numbers += [float(item) for item in value.replace(",", " ").split()]
    return numbers


# ---------------------------------------------------------------------
# Transition limits of the SRAM inputs
# ---------------------------------------------------------------------
# Table axes that an input slew indexes, and whose slew each one is
TRANSITION_AXES = {"input_net_transition": "related", "related_pin_transition": "related",
                   "constrained_pin_transition": "own", "input_transition_time": "own"}


def base_name(pin):
    return pin.split("[")[0]


def input_limits(path):
    """{cell: {input pin: limit in ps}}, from the last transition index point.

    Every table that a pin's slew indexes ends somewhere, and the pin
    takes the lowest of those ends, past which the tables are
    extrapolated.
    """
    try:
        with open(path) as handle:
            library = parse_liberty(handle.read())
    except (OSError, CheckError, ValueError) as error:
        raise CheckError(f"{path}: {error}") from None

    unit = re.fullmatch(r"\s*([\d.]+)\s*(ps|ns|us)\s*", library["attributes"].get("time_unit", ""))
    if unit is None:
        raise CheckError(f"{path}: no time_unit")
    scale = float(unit.group(1)) * TIME_SCALE[unit.group(2)]
    templates = {}
    for kind in ("lu_table_template", "power_lut_template"):
        for template in groups_of(library, kind):
            variables = {number: template["attributes"].get(f"variable_{number}") for number in (1, 2, 3)}
            indexes = {number: template["complex"].get(f"index_{number}") for number in (1, 2, 3)}
            templates[template["names"][0]] = (variables, indexes)
    types = {}
    for bus_type in groups_of(library, "type"):
        attributes = bus_type["attributes"]
        try:
            types[bus_type["names"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        except (KeyError, ValueError):
            raise CheckError(f"{path}: type {bus_type['names'][0]} has no bit range") from None

    limits = {}
    for cell in groups_of(library, "cell"):
        inputs = []
        ends = {}

        def add_tables(group, own, related):
            for table in group["groups"]:
                name = table["names"][0] if table["names"] else ""
                if name not in templates:
                    continue
                variables, indexes = templates[name]
                for number, variable in variables.items():
                    if variable not in TRANSITION_AXES:
                        continue
                    values = table["complex"].get(f"index_{number}") or indexes[number]
                    if not values:
                        raise CheckError(f"{path}: a {name} table of {cell['names'][0]} has no index_{number}")
                    targets = own if TRANSITION_AXES[variable] == "own" else related
                    for target in targets:
                        ends.setdefault(base_name(target), []).append(max(index_values(values)) * scale)

        for pin in cell["groups"]:
            if pin["kind"] not in ("pin", "bus"):
                continue
            names = list(pin["names"])
            if pin["kind"] == "bus":
                bus_type = pin["attributes"].get("bus_type")
                if bus_type not in types:
                    raise CheckError(f"{path}: bus {names[0]} has no known bus_type")
                first, last = types[bus_type]
                step = 1 if last >= first else -1
                names = [f"{names[0]}[{bit}]" for bit in range(first, last + step, step)]
            if pin["attributes"].get("direction") == "input":
                inputs += names
            for group in pin["groups"]:
                if group["kind"] in ("timing", "internal_power"):
                    related = group["attributes"].get("related_pin", "").split()
                    own = pin["names"]
                    if group["kind"] == "internal_power" and related:
                        own = related
                    add_tables(group, own, related)

        cell_limits = {}
        for pin in inputs:
            if base_name(pin) not in ends:
                raise CheckError(f"{path}: no transition index for {cell['names'][0]}/{pin}")
            cell_limits[pin] = min(ends[base_name(pin)])
        if not cell_limits:
            raise CheckError(f"{path}: {cell['names'][0]} has no inputs")
        limits[cell["names"][0]] = cell_limits
    if not limits:
        raise CheckError(f"{path}: no cells")
    return limits


# ---------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------
def settings_value(path, name):
    with open(path) as handle:
        match = re.search(rf"^set\s+{name}\s+(\{{[^}}]*\}}|\S+)", handle.read(), re.M)
    if match is None:
        raise CheckError(f"{path} has no {name}")
    return match.group(1).strip("{}").split()


def sram_libraries(settings):
    platform = settings_value(settings, "platform")[0]
    return [f"{platform}/lib/NLDM/{cell}.lib" for cell in settings_value(settings, "sram_cells")]


# ---------------------------------------------------------------------
# Session reports
# ---------------------------------------------------------------------
SECTIONS = {"sram_inputs": 6, "output_ports": 4}


def read_report(path):
    """Header, rows and counts of one session report."""
    report = {"header": {}, "sram_inputs": None, "output_ports": None}
    section = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        where = f"{os.path.basename(path)} line {number}"
        if not fields:
            raise CheckError(f"{where} is empty")
        if section is None:
            if fields[0] == "section" and len(fields) == 2 and fields[1] in SECTIONS:
                if report[fields[1]] is not None:
                    raise CheckError(f"{where}: section {fields[1]} again")
                section = fields[1]
                report[section] = []
            elif fields[0] in ("corner", "mode", "parasitics", "macros") and len(fields) == 2:
                report["header"][fields[0]] = fields[1]
            else:
                raise CheckError(f"{where} is not understood: {line.strip()}")
        elif fields[0] == "end":
            if len(fields) != 3 or fields[1] != section or not fields[2].isdigit():
                raise CheckError(f"{where} is not understood: {line.strip()}")
            if int(fields[2]) != len(report[section]):
                raise CheckError(f"{where}: {fields[2]} rows announced, {len(report[section])} read")
            section = None
        else:
            if len(fields) != SECTIONS[section]:
                raise CheckError(f"{where} is not understood: {line.strip()}")
            *names, rise, fall, annotated = fields
            try:
                slews = (float(rise), float(fall))
            except ValueError:
                raise CheckError(f"{where} is not understood: {line.strip()}") from None
            if annotated not in ("0", "1"):
                raise CheckError(f"{where} is not understood: {line.strip()}")
            report[section].append((names, slews, annotated == "1"))
    if section is not None:
        raise CheckError(f"{os.path.basename(path)}: section {section} has no end")
    for name in ("corner", "mode", "parasitics", "macros"):
        if name not in report["header"]:
            raise CheckError(f"{os.path.basename(path)} has no {name} line")
    for name in SECTIONS:
        if report[name] is None:
            raise CheckError(f"{os.path.basename(path)} has no {name} section")
    if report["header"]["parasitics"] not in ("extracted", "estimated"):
        raise CheckError(f"{os.path.basename(path)}: parasitics {report['header']['parasitics']} not understood")
    if not report["header"]["macros"].isdigit():
        raise CheckError(f"{os.path.basename(path)}: macros {report['header']['macros']} not understood")
    return report


# ---------------------------------------------------------------------
# Judging
# ---------------------------------------------------------------------
def status(passed):
    return "PASS" if passed else "FAIL"


def judge(report, limits, port_limit, estimate, show, table):
    """Lines for one corner and mode, and whether it passed."""
    header = report["header"]
    run = f"{header['corner']} {header['mode']:<10}"
    lines = []
    problems = []
    if header["parasitics"] == "estimated" and not estimate:
        problems.append("wires estimated, not extracted")
    if header["parasitics"] == "extracted" and estimate:
        problems.append("extracted parasitics read where estimated wires were asked for")

    # SRAM inputs, each instance with every input of its Liberty cell
    pins = {}
    sram_rows = []
    unknown_cells = {}
    unknown_pins = []
    for (instance, cell, pin), slews, annotated in report["sram_inputs"]:
        if cell not in limits:
            unknown_cells[instance] = cell
        elif pin not in limits[cell]:
            unknown_pins.append(f"{instance}/{pin}")
        else:
            pins.setdefault((instance, cell), set()).add(pin)
            sram_rows.append((f"{instance}/{pin}", cell, slews, annotated, limits[cell][pin]))
    for instance, cell in sorted(unknown_cells.items()):
        problems.append(f"{instance} is a {cell}, which has no Liberty limits")
    if unknown_pins:
        problems.append(f"{len(unknown_pins)} SRAM pins are no inputs of their Liberty cells ({unknown_pins[0]} first)")
    for (instance, cell), found in sorted(pins.items()):
        missing = sorted(set(limits[cell]) - found)
        if missing:
            problems.append(f"{instance} lacks {len(missing)} of its inputs ({missing[0]} first)")
    macros = int(header["macros"])
    instances = len(pins) + len(set(unknown_cells) - {instance for instance, _ in pins})
    if not pins:
        problems.append("no SRAM macros in the layout")
    elif macros != instances:
        problems.append(f"{macros} macros in the layout, {instances} of them SRAMs of the settings")

    port_rows = [(names[0], "port", slews, annotated, port_limit)
                 for names, slews, annotated in report["output_ports"]]
    if not port_rows:
        problems.append("no output ports")

    counts = {}
    for kind, label, rows in (("sram", "sram pin slew", sram_rows), ("port", "port slew", port_rows)):
        over = []
        unmeasured = []
        for name, cell, slews, annotated, limit in rows:
            slew = max(slews)
            if slew <= 0.0:
                state = "no slew"
                unmeasured.append((name, state))
            elif header["parasitics"] == "extracted" and not annotated:
                state = "not in the SPEF"
                unmeasured.append((name, state))
            elif slew > limit:
                state = "over"
                over.append((slew, name, limit))
            else:
                state = "ok"
            table.append((header["corner"], header["mode"], kind, name, cell, slews[0], slews[1],
                          limit, limit - slew, state))
        over.sort(key=lambda item: (-item[0], item[1]))
        for slew, name, limit in over[:show]:
            lines.append(f"FAIL  {label:<15} {run} {name}  {slew:.1f} ps (limit {limit:.1f})")
        for name, state in unmeasured[:show]:
            lines.append(f"FAIL  {label:<15} {run} {name}  {state}")
        worst = min(rows, key=lambda row: (-max(row[2]), row[0]), default=None)
        counts[kind] = (len(over), len(unmeasured), len(rows), worst)

    passed = not problems and all(count[0] == 0 and count[1] == 0 for count in counts.values())
    for problem in problems[:show]:
        lines.append(f"FAIL  pin slew        {run} {problem}")
    if len(problems) > show:
        lines.append(f"FAIL  pin slew        {run} and {len(problems) - show} more problems")
    parts = []
    for kind, noun in (("sram", "SRAM inputs"), ("port", "output ports")):
        over, unmeasured, total, worst = counts[kind]
        text = f"{over} of {total} {noun} over"
        if worst is not None:
            text += f" (worst {max(worst[2]):.1f} ps at {worst[0]})"
        if unmeasured:
            text += f", {unmeasured} unmeasured"
        parts.append(text)
    lines.append(f"{status(passed)}  pin slew        {run} {', '.join(parts)}")
    return lines, passed


def write_table(path, table):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    order = {corner: index for index, corner in enumerate(CORNERS)}
    table.sort(key=lambda row: (order.get(row[0], 9), row[0], row[1], row[2], row[8]))
    with open(path, "w") as handle:
        handle.write(f"{'corner':<7}{'mode':<11}{'kind':<5}{'rise_ps':>9}{'fall_ps':>9}{'limit_ps':>9}"
                     f"{'margin_ps':>10}  {'state':<16}{'cell':<18}pin\n")
        for corner, mode, kind, name, cell, rise, fall, limit, margin, state in table:
            handle.write(f"{corner:<7}{mode:<11}{kind:<5}{rise:9.1f}{fall:9.1f}{limit:9.1f}"
                         f"{margin:10.1f}  {state:<16}{cell:<18}{name}\n")


# ---------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------
def run_session(args, corner, mode, sdc):
    report = os.path.join(args.work, f"{corner}_{mode}.rpt")
    log = os.path.join(args.work, f"{corner}_{mode}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, PIN_SLEW_DEF=args.def_file, PIN_SLEW_CORNER=corner, PIN_SLEW_MODE=mode,
                       PIN_SLEW_SDC=sdc, PIN_SLEW_OUT=report)
    environment.pop("PIN_SLEW_SPEF", None)
    # The layout stages may name SRAM views of their own. The session
    # times the kit's views, whose tables the limits come from.
    environment.pop("SRAM_LIB_DIR", None)
    if args.spef:
        environment["PIN_SLEW_SPEF"] = args.spef
    command = [args.openroad, "-no_init", "-threads", str(args.session_threads), "-exit", SESSION]
    start = time.monotonic()
    with open(log, "w") as handle:
        session = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                                   start_new_session=True)
        try:
            outcome = session.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(session.pid, signal.SIGKILL)
            session.wait()
            outcome = f"a time-out after {args.timeout} s"
    print(f"session    {corner} {mode:<10} {time.monotonic() - start:.0f} s, {log}", flush=True)
    return outcome, report, log


def main():
    parser = argparse.ArgumentParser(description="Slew at every SRAM input and output port, by corner and mode.")
    parser.add_argument("def_file", nargs="?", help="routed DEF")
    parser.add_argument("--spef", help="extracted parasitics of the DEF")
    parser.add_argument("--estimate", action="store_true", help="estimate the wires from placement, without a SPEF")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC", help="mode and its constraints")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="corner (default: SS, TT and FF)")
    parser.add_argument("--port-limit", type=float, default=320.0, help="slew limit of the output ports in ps")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--liberty", action="append", help="SRAM Liberty files (default: those of the settings)")
    parser.add_argument("--reports", nargs="+", help="judge these session reports instead of running sessions")
    parser.add_argument("--work", default="build/checks/pin_slew")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds of each session")
    parser.add_argument("--show", type=int, default=5, help="worst pins listed for each kind, corner and mode")
    args = parser.parse_args()
    args.session_threads = 1

    # Limits
    try:
        libraries = args.liberty or sram_libraries(args.settings)
        limits = {}
        for path in libraries:
            limits.update(input_limits(path))
    except (OSError, CheckError, ValueError) as error:
        print(f"FAIL  pin slew        SRAM limits cannot be read: {error}")
        return 1
    for cell, pins in sorted(limits.items()):
        low, high = min(pins.values()), max(pins.values())
        span = f"{low:.1f} ps" if low == high else f"{low:.1f} to {high:.1f} ps"
        clock = ", clk included" if "clk" in pins else ""
        print(f"limit      {cell} inputs {span} ({len(pins)} pins{clock})")
    print(f"limit      output ports {args.port_limit:.1f} ps")

    # Reports, from the sessions unless given
    if args.reports:
        reports = [(0, path, path) for path in args.reports]
    else:
        if not args.def_file:
            print("FAIL  pin slew        no layout named")
            return 1
        if not args.spef and not args.estimate:
            print("FAIL  pin slew        no extracted parasitics named (--spef), and no --estimate")
            return 1
        modes = []
        for entry in args.mode or []:
            name, _, sdc = entry.partition("=")
            if not name or not sdc:
                print(f"FAIL  pin slew        mode '{entry}' is not NAME=SDC")
                return 1
            modes.append((name, os.path.abspath(sdc)))
        if not modes:
            print("FAIL  pin slew        no mode named")
            return 1
        args.def_file = os.path.abspath(args.def_file)
        args.spef = os.path.abspath(args.spef) if args.spef else None
        inputs = [args.def_file] + ([args.spef] if args.spef else []) + [sdc for _, sdc in modes]
        missing = [path for path in inputs if not os.path.exists(path)]
        if missing:
            print(f"FAIL  pin slew        {missing[0]} does not exist")
            return 1
        if shutil.which(args.openroad) is None:
            print(f"FAIL  pin slew        {args.openroad} is not installed")
            return 1
        args.work = os.path.abspath(args.work)
        os.makedirs(args.work, exist_ok=True)
        corners = args.corner or list(CORNERS)
        runs = [(corner, mode, sdc) for corner in corners for mode, sdc in modes]
        with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            reports = list(pool.map(lambda run: run_session(args, *run), runs))
    if args.estimate:
        print("parasitics wires estimated from placement")
    elif args.spef:
        print(f"parasitics extracted, {args.spef}")

    # Verdict
    table = []
    failed = 0
    wires = set()
    for outcome, path, log in reports:
        if outcome != 0:
            ending = f"exit {outcome}" if isinstance(outcome, int) else outcome
            print(f"FAIL  pin slew        {os.path.basename(path)}: the session ended with {ending}, see {log}")
            failed += 1
            continue
        try:
            report = read_report(path)
        except OSError:
            print(f"FAIL  pin slew        {path} was not written or cannot be read")
            failed += 1
            continue
        except CheckError as error:
            print(f"FAIL  pin slew        {error}")
            failed += 1
            continue
        lines, passed = judge(report, limits, args.port_limit, args.estimate, args.show, table)
        print("\n".join(lines))
        failed += not passed
        wires.add(report["header"]["parasitics"])
    table_path = os.path.join(args.work, "pin_slew.txt")
    write_table(table_path, table)
    if failed:
        print(f"FAIL  pin slew        {failed} of {len(reports)} corner and mode runs fail, table in {table_path}")
        return 1
    print(f"PASS  pin slew        {len(reports)} corner and mode runs within the limits "
          f"({' and '.join(sorted(wires))} parasitics), table in {table_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
