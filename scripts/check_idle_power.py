#!/usr/bin/env python3
# =====================================================================
# check_idle_power.py : idle standard-cell power against full load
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


# ---------------------------------------------------------------------
# Power session
# ---------------------------------------------------------------------
def session_script(args, activity, scope):
    platform = args.platform
    lines = [f"read_lef {args.tech_lef}"]
    lines += [f"read_lef {path}" for path in args.lef]
    lines += [f"read_liberty {path}" for path in args.liberty]
    lines += [f"read_def {args.def_file}",
              f"read_sdc {args.sdc}"]
    if args.spef:
        lines.append(f"read_spef {args.spef}")
    else:
        lines += [f"source {platform}/setRC.tcl",
                  "estimate_parasitics -placement"]

    # Activity, then its coverage and the power by group
    reader = "read_saif" if activity.endswith(".saif") else "read_vcd"
    lines += [f"{reader} -scope {scope} {activity}",
              "report_activity_annotation",
              "report_power -digits 6"]
    return "\n".join(lines) + "\n"


def run_session(args, name, activity, scope):
    os.makedirs(args.work, exist_ok=True)
    script = os.path.join(args.work, f"{name}.tcl")
    log = os.path.join(args.work, f"{name}.log")
    with open(script, "w") as handle:
        handle.write(session_script(args, activity, scope))
    command = [args.openroad, "-no_init", "-threads", str(args.threads), "-exit", script]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log) as handle:
        return status, handle.read(), log


def power_groups(text):
    """Total power of each group in W, from the last power report."""
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in GROUPS:
            try:
                groups[fields[0]] = float(fields[4])
            except ValueError:
                continue
    return groups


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
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load, from two activities.")
    parser.add_argument("def_file", help="routed DEF, or a placed one while developing")
    parser.add_argument("--idle", required=True, help="VCD or SAIF of the idle run")
    parser.add_argument("--idle-scope", default="idle_tb/dut")
    parser.add_argument("--load", required=True, help="VCD or SAIF of the full-load run")
    parser.add_argument("--load-scope", default="load_dump/bench/dut")
    parser.add_argument("--spef", help="extracted parasitics; without them wires are estimated from placement")
    parser.add_argument("--sdc", default="constraints/sundance_scd_func.sdc")
    parser.add_argument("--maximum", type=float, default=15.0, help="largest idle share in percent")
    parser.add_argument("--minimum-annotated", type=float, default=95.0,
                        help="least share of pins with activity from the file, in percent")
    parser.add_argument("--corner", default="TT", help="Liberty corner of the power figures")
    parser.add_argument("--platform", default=platform)
    parser.add_argument("--tech-lef", default=f"{platform}/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--lef", action="append", help="cell and macro LEFs (default: LVT, SLVT and the SRAMs)")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the corner's and the SRAMs)")
    parser.add_argument("--work", default="build/checks/idle_power")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2, help="threads of each of the two sessions")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    srams = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_128x64")
    if not args.lef:
        args.lef = [f"{args.platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL")]
        args.lef += [f"{args.platform}/lef/{name}.lef" for name in srams]
    if not args.liberty:
        args.liberty = cell_library.cell_libraries(args.platform, corner=args.corner)
        args.liberty += sorted(path for name in srams
                               for path in glob.glob(f"{args.platform}/lib/NLDM/{name}.lib"))
    inputs = [args.def_file, args.idle, args.load, args.sdc, args.tech_lef] + args.lef + args.liberty
    inputs += [args.spef] if args.spef else []
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print(f"FAIL  idle power     {missing[0]} does not exist")
        return 1
    if shutil.which(args.openroad) is None:
        print(f"FAIL  idle power     {args.openroad} is not installed")
        return 1

    # Both sessions side by side
    runs = {"idle": (args.idle, args.idle_scope), "load": (args.load, args.load_scope)}
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(run_session, args, name, *run) for name, run in runs.items()}
        results = {name: future.result() for name, future in futures.items()}

    figures = {}
    for name, (status, text, log) in results.items():
        groups = power_groups(text)
        counts = annotation(text)
        if status != 0 or "Total" not in groups:
            print(f"FAIL  idle power     the {name} session gave no power report (exit {status}), see {log}")
            return 1
        if counts is None or sum(counts) == 0:
            print(f"FAIL  idle power     the {name} session gave no activity annotation, see {log}")
            return 1
        annotated = 100.0 * counts[0] / sum(counts)
        cells = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
        figures[name] = (cells, groups, annotated)
        print(f"{name:<10} {cells * 1e3:9.3f} mW standard cells (clock {groups.get('Clock', 0.0) * 1e3:.3f}, "
              f"sequential {groups.get('Sequential', 0.0) * 1e3:.3f}, "
              f"combinational {groups.get('Combinational', 0.0) * 1e3:.3f}), "
              f"macros {groups.get('Macro', 0.0) * 1e3:.3f} mW, {annotated:.1f} % of pins annotated")
        if annotated < args.minimum_annotated:
            print(f"FAIL  idle power     {annotated:.1f} % of pins annotated in the {name} run "
                  f"(at least {args.minimum_annotated:.0f} %), check its scope")
            return 1

    if figures["load"][0] <= 0.0:
        print("FAIL  idle power     no standard-cell power at full load")
        return 1
    share = 100.0 * figures["idle"][0] / figures["load"][0]
    parasitics = "extracted parasitics" if args.spef else "wires estimated from placement"
    print(f"corner     {args.corner}, {parasitics}")
    passed = share <= args.maximum
    print(f"{'PASS' if passed else 'FAIL'}  idle power     {share:.2f} % of full load (at most {args.maximum:.0f} %)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
