#!/usr/bin/env python3
# =====================================================================
# check_clock_gating.py : share of flops behind a clock gate
# =====================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_library  # noqa: E402
import gate_netlist  # noqa: E402


def drivers(netlist, cells):
    """Each net with the instance output that drives it."""
    driven = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin in cell_library.outputs(cell):
            net = pins.get(pin)
            if net is not None:
                driven[netlist.resolve(net)] = name
    return driven


def clock_source(netlist, cells, driven, net):
    """'gate', 'port' or a description of what drives a clock net."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if netlist.ports.get(net) == "input":
            return "port", net
        instance = driven.get(net)
        if instance is None:
            return "undriven", net
        master, pins = netlist.instances[instance]
        cell = cells[master]
        if cell_library.is_clock_gate(cell):
            return "gate", instance
        if cell_library.buffer_kind(cell) is None:
            return "logic", instance
        net = netlist.resolve(pins.get(cell_library.inputs(cell)[0]))
    return "loop", net


def main():
    parser = argparse.ArgumentParser(description="Share of flops whose clock comes through a clock gate.")
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("--minimum", type=float, default=90.0, help="least gated share in percent")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the slow LVT and SLVT)")
    parser.add_argument("--list", type=int, default=5, help="ungated flops to print")
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        print(f"FAIL  gated flops    {args.netlist} does not exist")
        return 1
    cells = cell_library.read_liberty(args.liberty or cell_library.cell_libraries())
    netlist = gate_netlist.read_netlist(args.netlist)
    driven = drivers(netlist, cells)

    # Trace each flop clock
    counts = {}
    examples = {}
    gates = set()
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell["ff"] is None:
            continue
        clock = pins.get(cell_library.flop_clock_pin(cell))
        kind, source = clock_source(netlist, cells, driven, netlist.resolve(clock)) if clock else ("open", "")
        counts[kind] = counts.get(kind, 0) + 1
        examples.setdefault(kind, []).append(f"{name} ({source})")
        if kind == "gate":
            gates.add(source)

    flops = sum(counts.values())
    gated = counts.get("gate", 0)
    share = 100.0 * gated / flops if flops else 0.0
    print(f"flops      {flops} in all, {gated} behind {len(gates)} clock gates, "
          f"{counts.get('port', 0)} on the clock port")
    for kind in sorted(set(counts) - {"gate", "port"}):
        print(f"           {counts[kind]} clocked from {kind}, such as {examples[kind][0]}")
    for example in examples.get("port", [])[:args.list]:
        print(f"ungated    {example}")
    passed = flops > 0 and share >= args.minimum
    print(f"{'PASS' if passed else 'FAIL'}  gated flops    {share:.2f} % (at least {args.minimum:.0f} %)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
