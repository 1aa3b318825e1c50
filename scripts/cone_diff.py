#!/usr/bin/env python3
# =====================================================================
# cone_diff.py : registers whose next state differs between netlists
# =====================================================================

# Both netlists are simulated with the same random words on every input
# port, register and macro output, matched by name. A register, clock
# gate enable, macro input or output port whose value differs in any bit
# has a different cone. Random words find a change of function but prove
# no equality: the equivalence checks do that.

import argparse
import glob
import hashlib
import re
import sys

import cell_library
import gate_netlist

MACRO_LIBERTY = sorted(glob.glob(f"{cell_library.PLATFORM}/lib/NLDM/fakeram*.lib"))
WIDTH = 256
MASK = (1 << WIDTH) - 1


def word(*key):
    """The same random word for the same key in both netlists."""
    digest = hashlib.sha256("/".join(key).encode()).digest()
    return int.from_bytes(digest, "big") & MASK


def pin_data(cell, pin):
    """A pin's Liberty data, a bus bit taking its bus's."""
    return cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])


def python_expression(function):
    text = cell_library.verilog_expression(function)
    text = text.replace("1'b1", "MASK").replace("1'b0", "0")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: match.group(1) if match.group(1) == "MASK"
                  else f"v['{match.group(1)}']", text)


class Simulation:
    """Random words through a netlist. overrides gives (instance, pin)
    inputs that see a constant in place of their net."""

    def __init__(self, netlist, cells, held, overrides=None, salt=""):
        self.netlist = netlist
        self.cells = cells
        self.overrides = overrides or {}
        self.salt = salt
        self.functions = {}
        self.drivers = {}
        self.values = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None or not pins:
                continue
            for pin, net in pins.items():
                data = pin_data(cell, pin)
                if net is not None and data is not None and data["direction"] == "output":
                    self.drivers[netlist.resolve(net)] = (name, pin)
        for port in netlist.ports:
            if netlist.ports[port] == "input":
                self.values[port] = MASK if held.get(port) == 1 else 0 if port in held else word(self.salt, "port", port)
        for net, value in netlist.constants.items():
            self.values[net] = MASK if value == 1 else 0

    def compile(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            function = pin_data(self.cells[master], pin)["function"]
            self.functions[key] = eval(f"lambda v: ({python_expression(function)}) & MASK",
                                       {"MASK": MASK}) if function else None
        return self.functions[key]

    def value(self, net):
        """Value of a net, evaluating its cone without recursion."""
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = word(self.salt, "undriven", current)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            if cell_library.is_sequential(cell):
                storage = cell["ff"] or cell["latch"]
                state = word(self.salt, "register", name)
                function = (pin_data(cell, pin)["function"] or "").replace(" ", "")
                inverted = function in (storage["inverse"], "!" + storage["state"], "(!" + storage["state"] + ")")
                self.values[current] = (~state & MASK) if inverted else state
                stack.pop()
                continue
            if cell_library.is_clock_gate(cell) or self.compile(master, pin) is None:
                self.values[current] = word(self.salt, "output", name, pin)
                stack.pop()
                continue
            missing = [self.netlist.resolve(pins[input_pin]) for input_pin in cell_library.inputs(cell)
                       if pins.get(input_pin) is not None and (name, input_pin) not in self.overrides
                       and self.netlist.resolve(pins[input_pin]) not in self.values]
            missing = [net for net in missing if net != current]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.overrides.get((name, input_pin))
                      if (name, input_pin) in self.overrides else self.values[self.netlist.resolve(pins[input_pin])]
                      for input_pin in cell_library.inputs(cell) if pins.get(input_pin) is not None}
            self.values[current] = self.compile(master, pin)(inputs)
            stack.pop()
        return self.values[net]

    def observed(self, prefixes):
        """Next states, gate enables, macro inputs and output ports."""
        points = {}
        for name, (master, pins) in self.netlist.instances.items():
            if any(name.startswith(prefix) for prefix in prefixes):
                continue
            cell = self.cells.get(master)
            if cell is None:
                continue
            inputs = {pin: self.value(net) for pin, net in pins.items()
                      if net is not None and pin_data(cell, pin) is not None
                      and pin_data(cell, pin)["direction"] == "input"}
            if cell["ff"] is not None:
                expression = python_expression(cell["ff"]["next_state"])
                points[name] = eval(expression, {"MASK": MASK}, {"v": inputs}) & MASK
            elif cell_library.is_clock_gate(cell):
                _, enable, test, _ = cell_library.clock_gate_pins(cell)
                points[name] = inputs.get(enable, 0) | inputs.get(test, 0)
            elif not any(cell["pins"][pin]["function"] for pin in cell_library.outputs(cell)):
                for pin, value in inputs.items():
                    if pin != "clk":
                        points[f"{name}/{pin}"] = value
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                points[port] = self.value(port)
        return points


def main():
    parser = argparse.ArgumentParser(description="List the registers whose next state differs between two netlists.")
    parser.add_argument("before", help="flat gate-level Verilog")
    parser.add_argument("after", help="flat gate-level Verilog")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the slow LVT and SLVT, and the SRAMs)")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held at 0 or 1, such as scan_en=0")
    parser.add_argument("--ignore", action="append", default=[], metavar="PREFIX",
                        help="instances left out of the comparison, such as spare cells")
    parser.add_argument("--output", help="file for the list of differing points")
    args = parser.parse_args()

    cells = cell_library.read_liberty(args.liberty or cell_library.cell_libraries() + MACRO_LIBERTY)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    points = []
    for path in (args.before, args.after):
        netlist = gate_netlist.read_netlist(path)
        unknown = sorted(netlist.masters() - set(cells) - netlist.physical_masters())
        print(f"{path}: {len(netlist.instances)} instances, masters without Liberty, left out: "
              f"{' '.join(unknown) or 'none'}")
        points.append(Simulation(netlist, cells, held).observed(args.ignore))

    before, after = points
    changed = sorted(point for point in before.keys() & after.keys() if before[point] != after[point])
    removed = sorted(before.keys() - after.keys())
    added = sorted(after.keys() - before.keys())
    lines = [f"changed {point}" for point in changed] + [f"removed {point}" for point in removed] \
        + [f"added {point}" for point in added]
    print(f"points compared {len(before.keys() & after.keys())}, changed {len(changed)}, "
          f"only before {len(removed)}, only after {len(added)}")
    for line in lines[:40]:
        print(line)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
