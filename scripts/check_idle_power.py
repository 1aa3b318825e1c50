#!/usr/bin/env python3
# =====================================================================
# check_idle_power.py : idle and full-load standard-cell power
# =====================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_library  # noqa: E402

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
STANDARD_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
NUMBER = r"[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?"
INSTANCE_POWER = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$")
LEAKAGE_TOLERANCE = 1.0

# Leakage of every modelled cell with its master. Cells without a Liberty
# model are listed unless they are fillers or tapcells, so a missing
# library shows up instead of reading as zero power.
LEAKAGE_SCRIPT = """
set modelled {}
set physical 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] ne "NULL"} {
    lappend modelled $cell
    puts "master $master [get_full_name $cell]"
  } elseif {[[[sta::sta_to_db_inst $cell] getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
  } else {
    puts "unmodelled $master [get_full_name $cell]"
  }
}
puts "physical only $physical"
puts "instance power [llength $modelled]"
report_power -instances $modelled -digits 6
puts "instance power end"
"""


# ---------------------------------------------------------------------
# Power session
# ---------------------------------------------------------------------
def session_script(args, corner, activity, scope, leakage=False):
    platform = args.platform
    lines = [f"read_lef {args.tech_lef}"]
    lines += [f"read_lef {path}" for path in args.lef]
    lines += [f"read_liberty {path}" for path in args.libraries[corner]]
    lines += [f"read_def {args.def_file}",
              f"read_sdc {args.sdc}"]
    if args.parasitics.get(corner):
        lines.append(f"read_spef {args.parasitics[corner]}")
    else:
        lines += [f"source {platform}/setRC.tcl",
                  "estimate_parasitics -placement"]

    # Activity, then its coverage and the power by group
    reader = "read_saif" if activity.endswith(".saif") else "read_vcd"
    lines += [f"{reader} -scope {scope} {activity}",
              "report_activity_annotation",
              "report_power -digits 6"]
    text = "\n".join(lines) + "\n"
    return text + LEAKAGE_SCRIPT if leakage else text


def run_session(args, corner, name, activity, scope, leakage=False):
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(args.work, f"{name}_{corner}.tcl")
    log = os.path.join(args.work, f"{name}_{corner}.log")
    with open(script, "w") as handle:
        handle.write(session_script(args, corner, activity, scope, leakage))
    command = [args.openroad, "-no_init", "-threads", str(args.threads), "-exit", script]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log) as handle:
        return status, handle.read(), log


def power_groups(text, column=4):
    """Power of each group in W, from the last power report.

    Column 1 is internal, 2 switching, 3 leakage and 4 the total.
    """
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in GROUPS:
            try:
                groups[fields[0]] = float(fields[column])
            except ValueError:
                continue
    return groups


def flavor(master):
    """Threshold flavor of a standard cell, None for a macro."""
    match = STANDARD_CELL.search(master)
    if match is None:
        return None
    return cell_library.vt_of(master) or match.group(1)


def instance_leakage(text):
    """Leakage in W by flavor, with the macros under None, from the instance report.

    Returns the sums and a list of problems. Every line between the
    section marks must parse and every instance must have a master.
    """
    problems = []
    masters = {}
    unmodelled = []
    for line in text.splitlines():
        if line.startswith("master "):
            fields = line.split(maxsplit=2)
            masters[unescape(fields[2])] = fields[1]
        elif line.startswith("unmodelled "):
            unmodelled.append(line.split(maxsplit=2)[1:])
    if unmodelled:
        master, name = unmodelled[0]
        problems.append(f"no Liberty model for {name} ({master}) and {len(unmodelled) - 1} other cells")

    start = re.search(r"^instance power (\d+)\s*$", text, re.M)
    end = re.search(r"^instance power end\s*$", text, re.M)
    if start is None or end is None or end.start() < start.end():
        problems.append("no instance power report")
        return {}, problems
    expected = int(start.group(1))

    sums = {}
    rows = 0
    for line in text[start.end():end.start()].splitlines():
        if not line.strip() or line.lstrip().startswith(("Internal", "Power", "---")):
            continue
        match = INSTANCE_POWER.match(line)
        if match is None:
            problems.append(f"unparsed line in the instance power report: {line.strip()}")
            continue
        name = unescape(match.group(5))
        if name not in masters:
            problems.append(f"{name} in the instance power report has no master")
            continue
        key = flavor(masters[name])
        sums[key] = sums.get(key, 0.0) + float(match.group(3))
        rows += 1
    if rows != expected:
        problems.append(f"{rows} of {expected} cells in the instance power report")
    return sums, problems


def unescape(name):
    """Instance name without the escapes that the power report adds."""
    return name.replace("\\", "")


def apart(first, second):
    """Difference in percent of the larger figure."""
    larger = max(abs(first), abs(second))
    return 0.0 if larger == 0.0 else 100.0 * abs(first - second) / larger


def annotation(text):
    """Pins with activity from the file, and pins without, from the annotation report."""
    annotated = re.search(r"^(?:vcd|saif)\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if annotated is None or unannotated is None:
        return None
    return int(annotated.group(1)), int(unannotated.group(1))


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    platform = cell_library.PLATFORM
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load at each corner, "
                                                 "and the full-load split and limit.")
    parser.add_argument("def_file", help="routed DEF, or a placed one while developing")
    parser.add_argument("--idle", required=True, help="VCD or SAIF of the idle run")
    parser.add_argument("--idle-scope", default="idle_tb/dut")
    parser.add_argument("--load", required=True, help="VCD or SAIF of the full-load run")
    parser.add_argument("--load-scope", default="load_dump/bench/dut")
    parser.add_argument("--spef", action="append", default=[],
                        help="extracted parasitics, PATH for every corner or CORNER=PATH; "
                             "without them wires are estimated from placement")
    parser.add_argument("--sdc", default="constraints/sundance_scd_func.sdc")
    parser.add_argument("--maximum", type=float, default=15.0, help="largest idle share in percent, at every corner")
    parser.add_argument("--load-maximum-mw", type=float,
                        help="largest standard-cell power at full load in mW at the limit corner (default: not judged)")
    parser.add_argument("--load-corner", default="TT", help="corner of the full-load limit")
    parser.add_argument("--minimum-annotated", type=float, default=95.0,
                        help="least share of pins with activity from the file, in percent")
    parser.add_argument("--corner", action="append",
                        help="Liberty corner of the power figures, once a corner (default: SS, TT and FF)")
    parser.add_argument("--platform", default=platform)
    parser.add_argument("--tech-lef", default=f"{platform}/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--lef", action="append", help="cell and macro LEFs (default: LVT, SLVT and the SRAMs)")
    parser.add_argument("--liberty", action="append",
                        help="Liberty files of the one corner given (default: the corner's cells and the SRAMs)")
    parser.add_argument("--work", default="build/checks/idle_power")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    corners = args.corner or ["SS", "TT", "FF"]
    if len(set(corners)) != len(corners):
        print(f"FAIL  idle power     a corner is given twice: {', '.join(corners)}")
        return 1
    if args.load_maximum_mw is not None and args.load_corner not in corners:
        print(f"FAIL  load power     the limit corner {args.load_corner} is not among {', '.join(corners)}")
        return 1

    # Libraries of each corner. The SRAMs have one typical view, read at every corner.
    srams = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_128x64")
    if not args.lef:
        args.lef = [f"{args.platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL")]
        args.lef += [f"{args.platform}/lef/{name}.lef" for name in srams]
    sram_libraries = sorted(path for name in srams for path in glob.glob(f"{args.platform}/lib/NLDM/{name}.lib"))
    if args.liberty:
        if len(corners) != 1:
            print("FAIL  idle power     --liberty names the files of one corner, and more than one is given")
            return 1
        args.libraries = {corners[0]: args.liberty}
    else:
        args.libraries = {}
        for corner in corners:
            cells = cell_library.cell_libraries(args.platform, corner=corner)
            if not cells:
                print(f"FAIL  idle power     no standard-cell Liberty files for corner {corner}")
                return 1
            args.libraries[corner] = cells + sram_libraries

    # Parasitics of each corner
    args.parasitics = {}
    for entry in args.spef:
        corner, _, path = entry.rpartition("=")
        for name in ([corner] if corner else corners):
            args.parasitics[name] = path
    unknown = sorted(set(args.parasitics) - set(corners))
    if unknown:
        print(f"FAIL  idle power     parasitics for {unknown[0]}, which is not a corner of this run")
        return 1
    if args.spef and len(args.parasitics) != len(corners):
        absent = [corner for corner in corners if corner not in args.parasitics]
        print(f"FAIL  idle power     no parasitics for corner {absent[0]}")
        return 1

    inputs = [args.def_file, args.idle, args.load, args.sdc, args.tech_lef] + args.lef
    inputs += [path for paths in args.libraries.values() for path in paths] + list(args.parasitics.values())
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print(f"FAIL  idle power     {missing[0]} does not exist")
        return 1
    if shutil.which(args.openroad) is None:
        print(f"FAIL  idle power     {args.openroad} is not installed")
        return 1

    # An idle and a full-load session at each corner, with that corner's
    # libraries and parasitics and the same activity
    runs = {"idle": (args.idle, args.idle_scope), "load": (args.load, args.load_scope)}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {(corner, name): pool.submit(run_session, args, corner, name, *run, leakage=(name == "load"))
                   for corner in corners for name, run in runs.items()}
        results = {key: future.result() for key, future in futures.items()}

    passed = True
    shares = {}
    for corner in corners:
        figures = {}
        for name in runs:
            status, text, log = results[(corner, name)]
            groups = power_groups(text)
            counts = annotation(text)
            if status != 0 or "Total" not in groups:
                print(f"FAIL  idle power     the {name} session at {corner} gave no power report (exit {status}), see {log}")
                return 1
            if counts is None or sum(counts) == 0:
                print(f"FAIL  idle power     the {name} session at {corner} gave no activity annotation, see {log}")
                return 1
            annotated = 100.0 * counts[0] / sum(counts)
            cells = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
            figures[name] = (cells, groups, annotated)
            print(f"{name:<4} {corner:<5} {cells * 1e3:9.3f} mW standard cells (clock {groups.get('Clock', 0.0) * 1e3:.3f}, "
                  f"sequential {groups.get('Sequential', 0.0) * 1e3:.3f}, "
                  f"combinational {groups.get('Combinational', 0.0) * 1e3:.3f}), "
                  f"macros {groups.get('Macro', 0.0) * 1e3:.3f} mW, {annotated:.1f} % of pins annotated")
            if annotated < args.minimum_annotated:
                print(f"FAIL  idle power     {annotated:.1f} % of pins annotated in the {name} run at {corner} "
                      f"(at least {args.minimum_annotated:.0f} %), check its scope")
                return 1

        if figures["load"][0] <= 0.0:
            print(f"FAIL  idle power     no standard-cell power at full load at {corner}")
            return 1
        share = 100.0 * figures["idle"][0] / figures["load"][0]
        shares[corner] = share
        parasitics = f"parasitics {args.parasitics[corner]}" if corner in args.parasitics \
            else "wires estimated from placement"
        print(f"corner     {corner}, {parasitics}")
        limit = args.load_maximum_mw if corner == args.load_corner else None
        corner_passed = share <= args.maximum
        print(f"{'PASS' if corner_passed else 'FAIL'}  idle power     {corner}: {share:.2f} % of full load "
              f"(at most {args.maximum:.0f} %), idle {figures['idle'][0] * 1e3:.3f} mW")
        load_passed = load_power(corner, limit, results[(corner, "load")], figures["load"])
        passed = passed and corner_passed and load_passed

    worst = max(shares, key=shares.get)
    print(f"{'PASS' if passed else 'FAIL'}  idle power     worst corner {worst}: {shares[worst]:.2f} % "
          f"(at most {args.maximum:.0f} % at each of {', '.join(corners)})")
    return 0 if passed else 1


# ---------------------------------------------------------------------
# Full-load split and limit
# ---------------------------------------------------------------------
def load_power(corner, limit, result, figure):
    _, text, log = result
    cells, groups, _ = figure
    leakage_groups = power_groups(text, column=3)
    leakage, problems = instance_leakage(text)
    missing = [name for name in GROUPS if name not in leakage_groups]
    if missing:
        problems.append(f"no leakage column for {', '.join(missing)}")
    if problems:
        for problem in problems[:5]:
            print(f"FAIL  load power     {corner}: {problem}, see {log}")
        return False

    # Leakage by flavor against the group report
    standard = sum(value for key, value in leakage.items() if key is not None)
    reported = sum(leakage_groups[name] for name in ("Sequential", "Combinational", "Clock"))
    total = sum(leakage.values())
    standard_apart = apart(standard, reported)
    total_apart = apart(total, leakage_groups["Total"])
    print(f"leakage {corner:<3} {standard * 1e3:.4g} mW standard cells and {total * 1e3:.4g} mW with macros by instance, "
          f"{standard_apart:.2f} % and {total_apart:.2f} % from the group report (at most {LEAKAGE_TOLERANCE:.0f} %)")
    if max(standard_apart, total_apart) > LEAKAGE_TOLERANCE:
        print(f"FAIL  load power     {corner}: leakage by instance and by group are more than "
              f"{LEAKAGE_TOLERANCE:.0f} % apart, see {log}")
        return False

    # Dynamic power by group, leakage by flavor
    dynamic = {name: groups.get(name, 0.0) - leakage_groups[name] for name in ("Clock", "Sequential", "Combinational")}
    flavors = ["LVT", "SLVT"] + sorted(key for key in leakage if key not in (None, "LVT", "SLVT"))
    parts = [f"{name.lower()} {value * 1e3:.3f}" for name, value in dynamic.items()]
    parts += [f"leakage {key} {leakage.get(key, 0.0) * 1e3:.4g}" for key in flavors]
    print(f"load split {corner} {', '.join(parts)} mW (groups without leakage)")

    if limit is None:
        print(f"NOTE  load power     {corner}: {cells * 1e3:.3f} mW standard cells at full load, "
              f"not judged (no limit at this corner)")
        return True
    passed = cells * 1e3 <= limit
    print(f"{'PASS' if passed else 'FAIL'}  load power     {corner}: {cells * 1e3:.3f} mW standard cells at full load "
          f"(at most {limit:g} mW)")
    return passed


if __name__ == "__main__":
    sys.exit(main())
