#!/usr/bin/env python3
# =====================================================================
# eco_control.py : control point of a forced value in a netlist
# =====================================================================

# A change that forces a group of registers to a constant under a new
# condition is cheapest where one net of their common fan-in already
# forces them. The search takes the nets of the registers' fan-in, from
# the registers back, and holds each at 0 and at 1 on those of its
# loads that reach no other register, macro or port. The first net
# that gives the forced value at every register, on several sets of
# random words, is the control point. Random words do not prove the
# result: the equivalence checks of the changed netlist do.

import argparse
import sys

import cell_library
import cone_diff
import gate_netlist

MASK = cone_diff.MASK


def main():
    parser = argparse.ArgumentParser(description="Find the net that forces a group of registers to a value.")
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("--changed", required=True, help="the cone difference list; its registers are the group")
    parser.add_argument("--value", type=int, choices=(0, 1), required=True, help="value forced at the registers")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--depth", type=int, default=12, help="levels of logic searched back from the registers")
    parser.add_argument("--rounds", type=int, default=4, help="sets of random words")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = cell_library.read_liberty(cell_library.cell_libraries() + cone_diff.MACRO_LIBERTY)
    netlist = gate_netlist.read_netlist(args.netlist)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}
    group = []
    with open(args.changed) as handle:
        for line in handle:
            kind, name = line.split(maxsplit=1)
            if kind != "changed":
                sys.exit(f"eco_control: the list has more than changed next states: {line.strip()}")
            group.append(name.strip())
    missing = [name for name in group if name not in netlist.instances]
    if missing:
        sys.exit(f"eco_control: {len(missing)} registers are not in the netlist ({missing[0]})")

    simulation = cone_diff.Simulation(netlist, cells, held)
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            data = cone_diff.pin_data(cell, pin)
            if net is not None and data is not None and data["direction"] == "input":
                loads.setdefault(netlist.resolve(net), []).append((name, pin))

    def combinational(name):
        cell = cells.get(netlist.instances[name][0])
        return (cell is not None and not cell_library.is_sequential(cell)
                and not cell_library.is_clock_gate(cell)
                and any(cell["pins"][pin]["function"] for pin in cell_library.outputs(cell)))

    def data_net(name):
        return netlist.resolve(netlist.instances[name][1]["D"])

    # Nets of the fan-in, nearest first
    depth_of = {}
    frontier = [data_net(name) for name in group]
    for depth in range(args.depth + 1):
        following = []
        for net in frontier:
            if net in depth_of:
                continue
            depth_of[net] = depth
            driver = simulation.drivers.get(net)
            if driver is None or not combinational(driver[0]):
                continue
            master, pins = netlist.instances[driver[0]]
            for pin in cell_library.inputs(cells[master]):
                if pins.get(pin) is not None:
                    following.append(netlist.resolve(pins[pin]))
        frontier = following

    # What each load reaches: the group only, or more
    reach_cache = {}

    def reaches_only_group(name):
        if name in reach_cache:
            return reach_cache[name]
        seen, queue, inside = set(), [name], False
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if not combinational(current):
                if current not in group:
                    reach_cache[name] = False
                    return False
                inside = True
                continue
            master, pins = netlist.instances[current]
            for pin, net in pins.items():
                data = cone_diff.pin_data(cells[master], pin)
                if net is None or data is None or data["direction"] != "output":
                    continue
                net = netlist.resolve(net)
                if net in netlist.ports and netlist.ports[net] == "output":
                    reach_cache[name] = False
                    return False
                queue.extend(load for load, _ in loads.get(net, []))
        reach_cache[name] = inside
        return inside

    forced = MASK if args.value else 0
    for net, depth in sorted(depth_of.items(), key=lambda item: (item[1], item[0])):
        if depth == 0:
            continue
        moved = [(name, pin) for name, pin in loads.get(net, []) if reaches_only_group(name)]
        if not moved:
            continue
        for value in (0, MASK):
            overrides = {load: value for load in moved}
            holds = all(cone_diff.Simulation(netlist, cells, held, overrides, salt=str(round_index))
                        .value(data_net(name)) == forced
                        for round_index in range(args.rounds) for name in group)
            if not holds:
                continue
            driver = simulation.drivers.get(net)
            with open(args.output, "w") as handle:
                handle.write(f"net {net}\n")
                handle.write(f"value {1 if value else 0}\n")
                handle.write(f"depth {depth}\n")
                handle.write(f"driver {driver[0] if driver else 'none'} {driver[1] if driver else ''}\n")
                for name, pin in moved:
                    handle.write(f"load {name} {pin}\n")
                left = [f"{name}/{pin}" for name, pin in loads.get(net, []) if (name, pin) not in moved]
                for item in left:
                    handle.write(f"kept {item}\n")
            print(f"control point {net} held at {1 if value else 0}, {depth} levels from the registers, "
                  f"{len(moved)} loads moved and {len(loads.get(net, [])) - len(moved)} kept")
            return 0
    print(f"no control point within {args.depth} levels")
    return 1


if __name__ == "__main__":
    sys.exit(main())
