#!/usr/bin/env python3
# =====================================================================
# check_models.py : hand-off timing models against the flat block
# =====================================================================

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pin_slew import CheckError, groups_of, parse_liberty  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "model_ports.tcl")
INSTANCE = "u_block"
HEADER = ["port", "direction", "setup_ps", "hold_ps"]
FLAT_HEADER = HEADER + ["setup_top_ps", "hold_top_ps"]
TIME_SCALE = {"ps": 1.0, "ns": 1e3, "us": 1e6}


# ---------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------
def table_numbers(group):
    numbers = []
    for table in group["groups"]:
        for value in table["complex"].get("values", []):
            numbers += [float(item) for item in value.replace(",", " ").split()]
    return numbers


def read_model(path, cell_name):
    """Ports, clock pins and clock tree delay range (ps) of the model cell."""
    try:
        with open(path) as handle:
            library = parse_liberty(handle.read())
    except (OSError, CheckError, ValueError) as error:
        raise CheckError(f"{path}: {error}") from None
    unit = re.fullmatch(r"\s*([\d.]+)\s*(ps|ns|us)\s*", library["attributes"].get("time_unit", ""))
    if unit is None:
        raise CheckError(f"{path}: no time_unit")
    scale = float(unit.group(1)) * TIME_SCALE[unit.group(2)]
    cells = [cell for cell in groups_of(library, "cell") if cell["names"] == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {cell_name}")
    types = {}
    for bus_type in groups_of(library, "type"):
        try:
            types[bus_type["names"][0]] = (int(bus_type["attributes"]["bit_from"]),
                                           int(bus_type["attributes"]["bit_to"]))
        except (KeyError, ValueError):
            raise CheckError(f"{path}: type {bus_type['names'][0]} has no bit range") from None

    ports = []
    clocks = []
    tree = {"min_clock_tree_path": [], "max_clock_tree_path": []}
    for group in cells[0]["groups"]:
        if group["kind"] not in ("pin", "bus"):
            continue
        name = group["names"][0]
        direction = group["attributes"].get("direction")
        if direction not in ("input", "output"):
            raise CheckError(f"{path}: port {name} has direction {direction}")
        if group["kind"] == "bus":
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                raise CheckError(f"{path}: bus {name} has no known bus_type")
            ports.append((name, direction, types[bus_type]))
            continue
        ports.append((name, direction, None))
        if group["attributes"].get("clock") == "true":
            clocks.append(name)
        for timing in groups_of(group, "timing"):
            kind = timing["attributes"].get("timing_type")
            if kind in tree:
                tree[kind] += [value * scale for value in table_numbers(timing)]
    if not ports:
        raise CheckError(f"{path}: {cell_name} has no ports")
    if not clocks:
        raise CheckError(f"{path}: {cell_name} has no clock pin")
    for kind, values in tree.items():
        if not values:
            raise CheckError(f"{path}: {cell_name} has no {kind}")
    return {"ports": ports, "clocks": clocks,
            "tree": (min(tree["min_clock_tree_path"]), max(tree["max_clock_tree_path"]))}


def port_bits(ports):
    names = []
    for name, direction, bits in ports:
        if bits is None:
            names.append((name, direction))
        else:
            first, last = bits
            step = 1 if last >= first else -1
            names += [(f"{name}[{bit}]", direction) for bit in range(first, last + step, step)]
    return names


def write_top(path, model, cell_name, top_name):
    """A top with one instance of the model, each port tied to its namesake."""
    names = [name for name, _, _ in model["ports"]]
    lines = [f"module {top_name} ({', '.join(names)});"]
    for name, direction, bits in model["ports"]:
        width = "" if bits is None else f" [{bits[0]}:{bits[1]}]"
        lines.append(f"  {direction}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {cell_name} {INSTANCE} (\n    {connections}\n  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ---------------------------------------------------------------------
# Hand-off reports
# ---------------------------------------------------------------------
NUMBER = r"(-?\d+(?:\.\d+)?)"


def read_clock_arrival(path):
    """Mean register clock arrival, and the budget reference pin with its early and late arrival."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        raise CheckError(f"{path} is missing or cannot be read") from None
    found = {}
    for key, pattern in (("mean register clock arrival", rf"mean register clock arrival {NUMBER}"),
                         ("budget reference", rf"budget reference (\S+) early {NUMBER} late {NUMBER}")):
        matching = [line.strip() for line in lines if line.startswith(key)]
        if len(matching) != 1:
            raise CheckError(f"{path}: {len(matching)} lines of {key}")
        match = re.fullmatch(pattern, matching[0])
        if match is None:
            raise CheckError(f"{path}: line not understood: {matching[0]}")
        found[key] = match.groups()
    pin, early, late = found["budget reference"]
    if float(early) > float(late):
        raise CheckError(f"{path}: budget reference arrives early at {early} ps and late at {late} ps")
    return float(found["mean register clock arrival"][0]), (pin, float(early), float(late))


def read_ports(path, header=HEADER):
    """{port: (direction, slack, ...)} in the header's order, with None where there is no path."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        raise CheckError(f"{path} is missing or cannot be read") from None
    name = os.path.basename(path)
    if not lines or lines[0].split("\t") != header:
        raise CheckError(f"{name} has no header line {' '.join(header)}")
    ports = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or fields[1] not in ("input", "output"):
            raise CheckError(f"{name} line {number} is not understood: {line.strip()}")
        slacks = []
        for field in fields[2:]:
            if field == "none":
                slacks.append(None)
                continue
            try:
                slacks.append(float(field))
            except ValueError:
                raise CheckError(f"{name} line {number} is not understood: {line.strip()}") from None
        if fields[0] in ports:
            raise CheckError(f"{name} line {number}: {fields[0]} again")
        ports[fields[0]] = (fields[1], *slacks)
    if not ports:
        raise CheckError(f"{name} has no ports")
    return ports


# ---------------------------------------------------------------------
# Constraints of the top
# ---------------------------------------------------------------------
DERATE_OPTIONS = {"-early", "-late", "-cell_delay", "-net_delay", "-cell_check", "-clock", "-data",
                  "-rise", "-fall"}


def statements(text):
    joined = re.sub(r"\\\n", " ", text)
    return joined.splitlines()


def top_constraints(text, reference, source):
    """The mode's constraints, set at the top of one model instance.

    The level above balances its clock to the block's insertion delay,
    taken as the clock arrival of the register that the port budgets
    count from. Its registers are stood for by a virtual twin of each
    clock whose early and late latency are that register's derated
    arrivals, as the hand-off publishes them. The twin shares no clock
    path with the block past its pin, so the top gets no reconvergence
    credit, and is compared with the flat slacks taken without it.

    The model's delay arcs (clock-to-output, clock tree path) are written
    without derates and its setup and hold arcs with the block's. Cell
    delay derates reach delay arcs only, so the constraints' global cell
    derates are left to apply to the instance like to any cell. Derates
    on named library cells (the SRAMs) are dropped, since those cells
    are inside the model.
    """
    lines = []
    clocks = {}
    derates = {}
    dropped = set()
    budgets = 0
    for line in statements(text):
        words = line.split()
        command = words[0] if words else ""
        if command == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+(\S+)", line)
            waveform = re.search(r"-waveform\s+(\{[^}]*\})", line)
            if name is None or period is None or "get_ports" not in line:
                raise CheckError(f"{source}: clock not understood: {line.strip()}")
            clocks[name.group(1)] = f"{name.group(1)}_soc"
            lines.append(line)
            lines.append(f"create_clock -name {name.group(1)}_soc -period {period.group(1)}"
                         + (f" -waveform {waveform.group(1)}" if waveform else ""))
        elif command == "set_clock_uncertainty":
            match = re.search(r"\[get_clocks\s+(\S+?)\]", line)
            if match is None or match.group(1) not in clocks:
                raise CheckError(f"{source}: uncertainty not understood: {line.strip()}")
            twin = clocks[match.group(1)]
            lines.append(line.replace(match.group(0), f"[get_clocks {{{match.group(1)} {twin}}}]"))
        elif command == "set_timing_derate":
            values = [word for word in words[1:] if word not in DERATE_OPTIONS]
            if len(values) == 1:
                for side in ("-early", "-late"):
                    for kind in ("-cell_delay", "-net_delay"):
                        if side in words and kind in words:
                            derates[side, kind] = float(values[0])
                lines.append(line)
            else:
                # Derates of the block's own cells, such as its SRAMs,
                # which the model carries and the top does not hold
                dropped.update(re.findall(r"\$(\w+)", line))
        elif command == "source" and words[-1].endswith("/sdc.tcl"):
            continue
        elif command == "set" and "[at_mean_arrival" in line:
            match = re.fullmatch(r"\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*", line)
            if match is None or match.group(2) not in clocks:
                raise CheckError(f"{source}: budget reference not understood: {line.strip()}")
            lines.append(f"set {match.group(1)} {{-clock {clocks[match.group(2)]}}}")
            budgets += 1
        else:
            lines.append(line)

    # Variables that only the dropped derates used
    kept = []
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s", line)
        if match and match.group(1) in dropped:
            continue
        used = [name for name in dropped if f"${name}" in line]
        if used:
            raise CheckError(f"{source}: ${used[0]} is used beyond the block's derates")
        kept.append(line)

    if not clocks:
        raise CheckError(f"{source}: no clock")
    if not budgets:
        raise CheckError(f"{source}: no port budget counts from the mean clock arrival")
    early = derates.get(("-early", "-cell_delay"), 1.0)
    late = derates.get(("-late", "-cell_delay"), 1.0)

    pin, early_arrival, late_arrival = reference
    kept += ["", f"# Registers of the level above, at the arrival of {pin}"]
    for twin in clocks.values():
        kept.append(f"set_clock_latency -min {early_arrival:.2f} [get_clocks {twin}]")
        kept.append(f"set_clock_latency -max {late_arrival:.2f} [get_clocks {twin}]")
    kept.append(f"set_propagated_clock [get_clocks {{{' '.join(clocks)}}}]")
    return "\n".join(kept) + "\n", (early, late)


# ---------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------
CHECKS = ("setup", "hold")


def compare(view, names, flat, top, tolerance, table):
    """Problems of one view, its worst difference and port, ports compared and largest credits.

    The top is held against the flat slacks without reconvergence
    credit. The credit that sign-off gives the flat block is reported
    beside it.
    """
    problems = []
    over = []
    worst = None
    credits = {check: None for check in CHECKS}
    compared = 0
    for port, direction in names:
        sides = {"flat": flat.get(port), "top": top.get(port)}
        for side, row in sides.items():
            if row is None:
                problems.append(f"{port} is missing from the {side} report")
            elif row[0] != direction:
                problems.append(f"{port} is an {row[0]} in the {side} report and an {direction} in the model")
        if sides["flat"] is None or sides["top"] is None:
            continue
        compared += 1
        cells = []
        state = "ok"
        for index, check in enumerate(CHECKS, 1):
            credited, flat_slack = sides["flat"][index], sides["flat"][index + 2]
            top_slack = sides["top"][index]
            if (credited is None) != (flat_slack is None):
                problems.append(f"{port} {check}: the flat report has a check only "
                                f"{'without' if credited is None else 'with'} reconvergence credit")
                state = "one-sided"
            elif credited is not None:
                credit = credited - flat_slack
                cells_credit = f"{credit:.1f}"
                if credits[check] is None or credit > credits[check][0]:
                    credits[check] = (credit, port)
            if credited is None or flat_slack is None:
                cells_credit = "-"
            if flat_slack is None and top_slack is None:
                cells += ["none", "none", "-", cells_credit]
                continue
            if flat_slack is None or top_slack is None:
                side = "flat block" if top_slack is None else "top"
                problems.append(f"{port} {check}: only the {side} has a check")
                cells += [fmt(flat_slack), fmt(top_slack), "one-sided", cells_credit]
                state = "one-sided"
                continue
            difference = top_slack - flat_slack
            cells += [fmt(flat_slack), fmt(top_slack), f"{difference:+.1f}", cells_credit]
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, port, check)
            if abs(difference) > tolerance:
                over.append((-abs(difference), port, check,
                             f"{port} {check}: top {top_slack:.1f} ps, flat {flat_slack:.1f} ps, "
                             f"difference {difference:+.1f} ps"))
                if state == "ok":
                    state = "over"
        table.append((view, port, direction, *cells, state))
    for port in sorted(set(flat) - {name for name, _ in names}):
        problems.append(f"{port} of the flat report is no port of the model")
    for port in sorted(set(top) - {name for name, _ in names}):
        problems.append(f"{port} of the top report is no port of the model")
    problems += [text for *_, text in sorted(over)]
    return problems, worst, compared, len(over), credits


def fmt(value):
    return "none" if value is None else f"{value:.1f}"


def write_table(path, table):
    with open(path, "w") as handle:
        handle.write(f"{'view':<34}{'port':<18}{'dir':<7}{'flat_setup':>11}{'top_setup':>10}{'diff':>7}"
                     f"{'credit':>7}{'flat_hold':>10}{'top_hold':>9}{'diff':>7}{'credit':>7}  state\n")
        for view, port, direction, *cells, state in table:
            handle.write(f"{view:<34}{port:<18}{direction:<7}{cells[0]:>11}{cells[1]:>10}{cells[2]:>7}"
                         f"{cells[3]:>7}{cells[4]:>10}{cells[5]:>9}{cells[6]:>7}{cells[7]:>7}  {state}\n")


# ---------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------
def run_session(args, view, corner, files, skipped):
    if os.path.exists(files["report"]):
        os.remove(files["report"])
    environment = dict(os.environ, MODEL_CORNER=corner, MODEL_LIB=files["model"], MODEL_TOP=files["top"],
                       MODEL_TOP_NAME=args.top_name, MODEL_SDC=files["sdc"], MODEL_OUT=files["report"],
                       MODEL_SKIP_PORTS=" ".join(skipped), THREADS=str(args.threads))
    # The standard cells of the kit are read, and the SRAMs not at all
    environment.pop("SRAM_LIB_DIR", None)
    command = [args.tool, "-no_init", "-threads", str(args.threads), "-exit", SESSION]
    start = time.monotonic()
    with open(files["log"], "w") as handle:
        session = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                                   start_new_session=True)
        try:
            outcome = session.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(session.pid, signal.SIGKILL)
            session.wait()
            outcome = f"a time-out after {args.timeout} s"
    return outcome, time.monotonic() - start


def check_view(args, mode, corner, view, sdc_path, table):
    """Verdict lines of one view, and whether it passed."""
    label = f"models  {view:<34}"
    model_path = args.model.get(view, os.path.join(args.handoff, f"{view}.lib"))
    work = args.work
    files = {"model": os.path.abspath(model_path), "top": os.path.join(work, f"{view}_top.v"),
             "sdc": os.path.join(work, f"{view}_top.sdc"), "report": os.path.join(work, f"{view}_top.tsv"),
             "log": os.path.join(work, f"{view}.log")}
    reports = os.path.join(args.handoff, "reports")
    try:
        model = read_model(model_path, args.cell)
        insertion, reference = read_clock_arrival(os.path.join(reports, f"{view}_clock_latency.txt"))
        flat = read_ports(os.path.join(reports, f"{view}_ports.tsv"), FLAT_HEADER)
        with open(sdc_path) as handle:
            sdc, derates = top_constraints(handle.read(), reference, sdc_path)
    except (OSError, CheckError) as error:
        return [f"FAIL  {label} {error}"], False
    low, high = model["tree"]
    if not low <= insertion <= high:
        return [f"FAIL  {label} insertion delay {insertion:.1f} ps lies outside the model's clock tree "
                f"paths, {low:.1f} to {high:.1f} ps"], False

    write_top(files["top"], model, args.cell, args.top_name)
    with open(files["sdc"], "w") as handle:
        handle.write(f"# {view}: {os.path.relpath(sdc_path, ROOT)} at the top of one model instance,\n"
                     f"# written by scripts/check_models.py\n{sdc}")
    outcome, seconds = run_session(args, view, corner, files, model["clocks"])
    if outcome != 0:
        ending = f"exit {outcome}" if isinstance(outcome, int) else outcome
        return [f"FAIL  {label} the timing session ended with {ending}, see {files['log']}"], False
    try:
        top = read_ports(files["report"])
    except CheckError as error:
        return [f"FAIL  {label} {error}, see {files['log']}"], False

    names = [(name, direction) for name, direction in port_bits(model["ports"]) if name not in model["clocks"]]
    problems, worst, compared, over, credits = compare(view, names, flat, top, args.tolerance, table)
    lines = [f"FAIL  {label} {problem}" for problem in problems[:args.show]]
    if len(problems) > args.show:
        lines.append(f"FAIL  {label} and {len(problems) - args.show} more")
    passed = not problems
    summary = "no check on either side" if worst is None else \
        f"worst {worst[0]:+.1f} ps at {worst[1]} {worst[2]}"
    lines.append(f"{'PASS' if passed else 'FAIL'}  {label} {summary}, {compared} ports compared, "
                 f"{over} checks over {args.tolerance:.1f} ps (reference {reference[1]:.1f} to "
                 f"{reference[2]:.1f} ps, derates {derates[0]:.2f} and {derates[1]:.2f}, {seconds:.1f} s)")
    given = [f"{check} {credits[check][0]:.1f} ps at {credits[check][1]}" for check in CHECKS
             if credits[check] is not None]
    lines.append(f"info  {label} largest reconvergence credit of the flat block: "
                 f"{', '.join(given) if given else 'none'}")
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description="Port slacks of the timing models against the flat block.")
    parser.add_argument("--handoff", default="build/handoff", help="folder of the models and reports/")
    parser.add_argument("--view", action="append", required=True, metavar="MODE,CORNER,NAME",
                        help="a view to check")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC", help="mode and its constraints")
    parser.add_argument("--model", action="append", default=[], metavar="NAME=LIB",
                        help="check this Liberty file in place of a view's model")
    parser.add_argument("--cell", default="sundance_scd", help="cell of the model")
    parser.add_argument("--top-name", default="model_top")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference in ps")
    parser.add_argument("--work", default="build/checks/models")
    parser.add_argument("--tool", default="openroad", help="timing tool")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds of each session")
    parser.add_argument("--show", type=int, default=8, help="problems listed for each view")
    args = parser.parse_args()

    modes = {}
    for entry in args.mode:
        name, _, sdc = entry.partition("=")
        if not name or not sdc:
            print(f"FAIL  models  mode '{entry}' is not NAME=SDC")
            return 1
        modes[name] = os.path.abspath(sdc)
    views = []
    for entry in args.view:
        fields = entry.split(",")
        if len(fields) != 3 or fields[0] not in modes or fields[1] not in ("SS", "TT", "FF"):
            print(f"FAIL  models  view '{entry}' is not MODE,CORNER,NAME of a named mode")
            return 1
        views.append(fields)
    substitutes = {}
    for entry in args.model:
        name, _, path = entry.partition("=")
        if name not in [view for _, _, view in views] or not path:
            print(f"FAIL  models  model '{entry}' is not NAME=LIB of a view")
            return 1
        substitutes[name] = path
    args.model = substitutes
    if shutil.which(args.tool) is None:
        print(f"FAIL  models  {args.tool} is not installed")
        return 1
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    table = []
    failed = 0
    for mode, corner, view in views:
        if view in args.model:
            print(f"model   {view} from {args.model[view]}")
        lines, passed = check_view(args, mode, corner, view, modes[mode], table)
        print("\n".join(lines), flush=True)
        failed += not passed
    table_path = os.path.join(args.work, "models.txt")
    write_table(table_path, table)
    if failed:
        print(f"FAIL  models  {failed} of {len(views)} views differ from the flat block, table in {table_path}")
        return 1
    print(f"PASS  models  {len(views)} views within {args.tolerance:.1f} ps of the flat block, table in {table_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
