#!/usr/bin/env python3
# =====================================================================
# write_activity.py : activity dump of a netlist simulation
# =====================================================================

import argparse
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_library  # noqa: E402
import gate_netlist  # noqa: E402
from check_control_x import with_top  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Run a bench on a gate-level netlist and dump its activity.")
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("--simulator", required=True, help="simulator command, compile and run")
    parser.add_argument("--top", required=True, help="top module of the bench")
    parser.add_argument("--bench", action="append", required=True, help="bench files")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of macros")
    parser.add_argument("--plusarg", action="append", default=[], help="run-time arguments, without the +")
    parser.add_argument("--dump", required=True, help="VCD to write")
    parser.add_argument("--expect", help="text that a good run prints")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the slow LVT and SLVT)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    for path in [args.netlist] + args.bench + args.model:
        if not os.path.exists(path):
            print(f"FAIL  activity       {path} does not exist")
            return 1
    work = os.path.dirname(os.path.abspath(args.dump))
    os.makedirs(work, exist_ok=True)

    # Cell models for the masters that the netlist uses
    cells = cell_library.read_liberty(args.liberty or cell_library.cell_libraries())
    netlist = gate_netlist.read_netlist(args.netlist)
    modelled = {os.path.basename(path).split(".")[0] for path in args.model}
    models = os.path.join(work, "cell_models.v")
    missing = cell_library.write_models(cells, netlist.masters() - modelled, models,
                                        empty=netlist.physical_masters())
    if missing:
        print(f"FAIL  activity       no model for {', '.join(sorted(missing)[:5])}")
        return 1

    # Run
    if os.path.exists(args.dump):
        os.remove(args.dump)
    command = with_top(args.simulator, args.top) + args.bench + [models] + args.model + [args.netlist]
    command += [f"+{plusarg}" for plusarg in args.plusarg] + [f"+dump={args.dump}"]
    log = os.path.splitext(args.dump)[0] + ".log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL  activity       no result within {args.timeout} s")
        return 1
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n" + output)
    if result.returncode != 0 or (args.expect and args.expect not in result.stdout):
        print(f"FAIL  activity       the run failed (exit {result.returncode}), see {log}")
        return 1
    if not os.path.exists(args.dump) or os.path.getsize(args.dump) == 0:
        print(f"FAIL  activity       the run wrote no {args.dump}")
        return 1
    print(f"PASS  activity       {args.dump}, {os.path.getsize(args.dump) / 1e6:.1f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
