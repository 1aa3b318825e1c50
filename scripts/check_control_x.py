#!/usr/bin/env python3
# =====================================================================
# check_control_x.py : four-state run of the control outputs
# =====================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_library  # noqa: E402
import gate_netlist  # noqa: E402


def with_top(command, top):
    """The simulator command with its top module replaced."""
    words = shlex.split(command)
    for index, word in enumerate(words[:-1]):
        if word in ("--top", "-top", "--top-module"):
            words[index + 1] = top
            return words
    return words + ["--top", top]


def netlist_files(netlist_path, macro_models, work):
    """A file list of cell models, macro models and the netlist, or a missing model."""
    netlist = gate_netlist.read_netlist(netlist_path)
    cells = cell_library.read_liberty(cell_library.cell_libraries())
    modelled = {os.path.basename(path).split(".")[0] for path in macro_models}
    models = os.path.join(work, "cell_models.v")
    missing = cell_library.write_models(cells, netlist.masters() - modelled, models,
                                        empty=netlist.physical_masters())
    files = os.path.join(work, "netlist_files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([models] + macro_models + [netlist_path]) + "\n")
    return files, missing


def main():
    parser = argparse.ArgumentParser(description="Four-state run: no control output unknown after reset.")
    parser.add_argument("--simulator", required=True, help="four-state simulator command, compile and run")
    parser.add_argument("--files", default="sim/sim_files.f", help="file list of the design")
    parser.add_argument("--netlist", help="gate-level netlist to run instead of the file list")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of macros, with --netlist")
    parser.add_argument("--bench", default="tests/control_x_tb.sv")
    parser.add_argument("--top", default="control_x_tb")
    parser.add_argument("--stream", default="tests/cases/workload.in", help="input beats")
    parser.add_argument("--cycles", type=int, default=20000, help="cycles of traffic after reset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--log", default="build/checks/control_x.log")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    design = [args.netlist] + args.model if args.netlist else [args.files]
    for path in design + [args.bench, args.stream]:
        if not os.path.exists(path):
            print(f"FAIL  control X      {path} does not exist")
            return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    if args.netlist:
        args.files, missing = netlist_files(args.netlist, args.model, os.path.dirname(os.path.abspath(args.log)))
        if missing:
            print(f"FAIL  control X      no model for {', '.join(sorted(missing)[:5])}")
            return 1
    command = with_top(args.simulator, args.top) + [
        "-f", args.files, args.bench,
        f"+stream={args.stream}", f"+cycles={args.cycles}", f"+seed={args.seed}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        print(f"FAIL  control X      simulator {command[0]} not found")
        return 1
    except subprocess.TimeoutExpired:
        print(f"FAIL  control X      no verdict within {args.timeout} s")
        return 1
    output = result.stdout + result.stderr
    with open(args.log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n" + output)

    summary = re.search(r"^(\d+ cycles after reset.*)$", result.stdout, re.M)
    for line in re.findall(r"^.*control X at.*$", output, re.M)[:3]:
        print(f"unknown    {line.strip()}")
    if summary:
        print(f"run        {summary.group(1)}")
    counts = re.search(r"^unknown samples: (.*)$", result.stdout, re.M)
    if counts and summary and not summary.group(1).endswith(" 0 unknown control samples"):
        print(f"unknown    {counts.group(1)}")
    passed = result.returncode == 0 and "CONTROL X PASS" in result.stdout and "CONTROL X FAIL" not in result.stdout
    if passed:
        print(f"PASS  control X      pix_tready, res_tvalid, res_tlast, refresh_pulse and scan_out known "
              f"for {args.cycles} cycles after reset")
    elif summary is None:
        print(f"FAIL  control X      the run ended without a verdict (exit {result.returncode}), see {args.log}")
    else:
        print(f"FAIL  control X      unknown control outputs after reset, see {args.log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
