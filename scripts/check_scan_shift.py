#!/usr/bin/env python3
# =====================================================================
# check_scan_shift.py : scan shift simulation through every chain
# =====================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_library  # noqa: E402
import gate_netlist  # noqa: E402


# ---------------------------------------------------------------------
# Liberty expressions
# ---------------------------------------------------------------------
def evaluate(function, values):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    text = text.replace("^", " != ")
    text = re.sub(r"(\w+)'", r" (not \1)", text)
    names = {name: bool(value) for name, value in values.items()}
    return int(eval(text, {"__builtins__": {}}, names))


def shift_inverts(cell, output_pin):
    """Whether a scan flop's output carries the complement of SI in shift."""
    storage = cell["ff"]
    results = set()
    for data in (0, 1):
        for scan_in in (0, 1):
            state = evaluate(storage["next_state"], {"D": data, "SE": 1, "SI": scan_in})
            values = {storage["state"]: state, storage["inverse"]: 1 - state}
            results.add((scan_in, evaluate(cell["pins"][output_pin]["function"], values)))
    if results == {(0, 0), (1, 1)}:
        return False
    if results == {(0, 1), (1, 0)}:
        return True
    return None


# ---------------------------------------------------------------------
# Chains from the netlist
# ---------------------------------------------------------------------
class Chains:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = netlist.connections()
        self.port_of = {}
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.port_of.setdefault(netlist.resolve(port), []).append(port)
        self.enable_nets = self.buffered("scan_en") if "scan_en" in netlist.ports else set()

    def buffered(self, port):
        """The nets that carry an input port, through buffers."""
        nets, queue = set(), [self.netlist.resolve(port)]
        while queue:
            current = queue.pop()
            if current in nets:
                continue
            nets.add(current)
            for instance, pin in self.loads.get(current, []):
                cell = self.master(instance)
                if cell and cell_library.buffer_kind(cell) == "buffer" and pin == cell_library.inputs(cell)[0]:
                    output = self.netlist.instances[instance][1].get(cell_library.outputs(cell)[0])
                    if output is not None:
                        queue.append(self.netlist.resolve(output))
        return nets

    def gated_kind(self, instance, cell, pin):
        """'buffer' or 'inverter' for a two-input gate whose other input is scan_en, in shift."""
        ins, outs = cell_library.inputs(cell), cell_library.outputs(cell)
        if cell_library.is_sequential(cell) or len(ins) != 2 or len(outs) != 1 or pin not in ins:
            return None
        other = ins[1] if pin == ins[0] else ins[0]
        connected = self.netlist.instances[instance][1].get(other)
        if connected is None or self.netlist.resolve(connected) not in self.enable_nets:
            return None
        function = cell["pins"][outs[0]]["function"] or ""
        results = [evaluate(function, {pin: value, other: 1}) for value in (0, 1)]
        return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(results))

    def master(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])

    def is_scan_flop(self, instance):
        cell = self.master(instance)
        return bool(cell and cell["ff"] and "SI" in cell["pins"] and "SE" in cell["pins"])

    def tied(self, net):
        """Whether tie cells alone drive a net."""
        if net is None or net in self.netlist.ports:
            return False
        drivers = [self.master(instance) for instance, pin in self.loads.get(net, [])
                   if self.master(instance) and pin in cell_library.outputs(self.master(instance))]
        return bool(drivers) and not any(cell_library.inputs(cell) for cell in drivers)

    def followers(self, net, inverted):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found, queue, seen = [], [(net, inverted)], set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.port_of.get(current, []):
                found.append(("port", port, parity))
            for instance, pin in self.loads.get(current, []):
                cell = self.master(instance)
                if cell is None:
                    continue
                if pin == "SI" and self.is_scan_flop(instance):
                    found.append(("flop", instance, parity))
                    continue
                kind = cell_library.buffer_kind(cell)
                if not kind:
                    kind = self.gated_kind(instance, cell, pin)
                    if kind:
                        output = self.netlist.instances[instance][1].get(cell_library.outputs(cell)[0])
                        if output is not None:
                            queue.append((self.netlist.resolve(output), parity ^ (kind == "inverter")))
                        continue
                if kind and pin == cell_library.inputs(cell)[0]:
                    output = self.netlist.instances[instance][1].get(cell_library.outputs(cell)[0])
                    if output is not None:
                        queue.append((self.netlist.resolve(output), parity ^ (kind == "inverter")))
        return found

    def trace(self, index):
        """Stages of chain index, as (flop, edge), with the chain's parity, or a problem."""
        start = self.netlist.resolve(f"scan_in[{index}]")
        stages, visited, parity = [], set(), False
        net = start
        while True:
            following = self.followers(net, parity)
            ends = [entry for entry in following if entry[0] == "port" and entry[1] == f"scan_out[{index}]"]
            flops = [entry for entry in following if entry[0] == "flop"]
            if ends and not flops:
                return stages, ends[0][2], None
            if len(flops) != 1:
                what = "forks" if flops else "ends without reaching its scan output"
                return stages, parity, f"chain {index} {what} after {len(stages)} flops"
            _, flop, parity = flops[0]
            if flop in visited:
                return stages, parity, f"chain {index} loops at {flop}"
            visited.add(flop)
            cell = self.master(flop)
            pins = self.netlist.instances[flop][1]
            outputs = [pin for pin in cell_library.outputs(cell) if pins.get(pin) is not None]
            if len(outputs) != 1:
                return stages, parity, f"{flop} drives {len(outputs)} outputs"
            inverts = shift_inverts(cell, outputs[0])
            if inverts is None:
                return stages, parity, f"{flop} does not shift SI in scan mode"
            parity ^= inverts
            stages.append((flop, cell_library.flop_edge(cell)))
            net = self.netlist.resolve(pins[outputs[0]])


def latency(stages):
    """Cycles from a bit at scan_in to scan_out, sampled just before the next rising edge.

    A bit is driven just after a rising edge. Each signal is tracked by
    its delay before the falling edge and before the next rising edge,
    because a falling-edge flop passes a value on within the same cycle.
    """
    before_fall, before_rise = 0, 0
    for _, edge in stages:
        if edge == "posedge":
            before_fall, before_rise = before_rise + 1, before_rise + 1
        else:
            before_fall, before_rise = before_fall + 1, before_fall
    return before_rise


# ---------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------
def port_vectors(netlist):
    vectors = {}
    for bit in netlist.port_order:
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        entry = vectors.setdefault(name, {"direction": netlist.ports[bit], "indices": []})
        if index is not None:
            entry["indices"].append(index)
    return vectors


def write_bench(path, netlist, chains, patterns, latencies, parities, clock, scan_enable):
    vectors = port_vectors(netlist)
    length = len(patterns[0])
    cycles = max(latencies) + length + 2
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, entry in vectors.items():
        width = f"[{max(entry['indices'])}:{min(entry['indices'])}] " if entry["indices"] else ""
        kind = "logic" if entry["direction"] == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
    lines += [f"  {netlist.name} dut (.*);", ""]

    lines.append(f"  logic [{length - 1}:0] pattern [{chains}];")
    lines.append(f"  int latency [{chains}];")
    lines.append(f"  logic invert [{chains}];")
    lines.append(f"  int errors [{chains}];")
    lines.append("  int total;")
    lines.append("  initial begin")
    for index in range(chains):
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"    pattern[{index}] = {length}'b{bits};")
        lines.append(f"    latency[{index}] = {latencies[index]};")
        lines.append(f"    invert[{index}] = 1'b{int(parities[index])};")
        lines.append(f"    errors[{index}] = 0;")
    inputs = [name for name, entry in vectors.items() if entry["direction"] == "input"]
    for name in inputs:
        value = "'1" if name == scan_enable else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      #1;",
        f"      for (int chain = 0; chain < {chains}; chain++)",
        f"        scan_in[chain] = cycle < {length} ? pattern[chain][cycle] : 1'b0;",
        f"      #3 {clock} = 1'b0;",
        "      #5;",
        f"      for (int chain = 0; chain < {chains}; chain++) begin",
        "        int bit_index;",
        "        bit_index = cycle - latency[chain];",
        f"        if (bit_index >= 0 && bit_index < {length})",
        "          if (scan_out[chain] !== (pattern[chain][bit_index] ^ invert[chain]))",
        "            errors[chain]++;",
        "      end",
        f"      #1 {clock} = 1'b1;",
        "    end",
        "    total = 0;",
        f"    for (int chain = 0; chain < {chains}; chain++) begin",
        "      $display(\"chain %0d: %0d mismatches\", chain, errors[chain]);",
        "      total += errors[chain];",
        "    end",
        "    if (total == 0) $display(\"SCAN SHIFT PASS\");",
        "    else $display(\"SCAN SHIFT FAIL %0d mismatches\", total);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def fail(message):
    print(f"FAIL  scan shift     {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("--chains", type=int, default=16, help="expected number of chains")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the slow LVT and SLVT)")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of macros")
    parser.add_argument("--work", default="build/checks/scan_shift", help="build folder")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--pattern-bits", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        return fail(f"{args.netlist} does not exist")
    if shutil.which("verilator") is None:
        return fail("Verilator is not installed")
    cells = cell_library.read_liberty(args.liberty or cell_library.cell_libraries())
    netlist = gate_netlist.read_netlist(args.netlist)

    # Chains
    chains = Chains(netlist, cells)
    found = len([port for port in netlist.ports if port.startswith("scan_in[")])
    if found != args.chains:
        return fail(f"{found} scan inputs, {args.chains} expected")
    traced, latencies, parities, problems = [], [], [], []
    for index in range(args.chains):
        stages, parity, problem = chains.trace(index)
        traced.append(stages)
        latencies.append(latency(stages))
        parities.append(parity)
        if problem:
            problems.append(problem)
    on_chains = {flop for stages in traced for flop, _ in stages}
    flops = [name for name, (master, _) in netlist.instances.items()
             if master in cells and cells[master]["ff"] is not None]
    left_out = [name for name in flops if name not in on_chains]
    lengths = [len(stages) for stages in traced]

    # Spare flops: a spare name and a clock from tie cells only
    spares, clocked = set(), []
    for name in left_out:
        if not args.spare_prefix or not name.startswith(args.spare_prefix):
            continue
        master, pins = netlist.instances[name]
        clock = pins.get(cell_library.flop_clock_pin(cells[master]))
        clock = netlist.resolve(clock) if clock else None
        if chains.tied(clock):
            spares.add(name)
        else:
            clocked.append(f"spare flop {name} on a clock, net {clock or 'open'}")
    left_out = [name for name in left_out if name not in spares]

    print(f"chains     {args.chains} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(on_chains)} of {len(flops)} flops on them, {len(spares)} spare flops left out")
    if problems or clocked:
        return fail((problems + clocked)[0])
    if left_out:
        return fail(f"{len(left_out)} flops on no chain ({left_out[0]})")

    # Models, bench and build
    os.makedirs(args.work, exist_ok=True)
    modelled = {os.path.basename(path).split(".")[0] for path in args.model}
    models = os.path.join(args.work, "cell_models.v")
    missing = cell_library.write_models(cells, netlist.masters() - modelled, models,
                                        empty=netlist.physical_masters())
    if missing:
        return fail(f"no model for {', '.join(sorted(missing)[:5])}")
    random.seed(args.seed)
    patterns = [[random.randint(0, 1) for _ in range(args.pattern_bits)] for _ in range(args.chains)]
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    cycles = write_bench(bench, netlist, args.chains, patterns, latencies, parities,
                         args.clock, args.scan_enable)
    objects = os.path.join(args.work, "obj")
    build = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
             "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "scan_shift_tb",
             bench, models] + args.model + [args.netlist]
    log = os.path.join(args.work, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(build, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return fail(f"the bench did not build, see {log}")

    # Run
    run = [os.path.join(objects, "scan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    try:
        result = subprocess.run(run, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return fail("the simulation timed out")
    with open(os.path.join(args.work, "run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    mismatches = {}
    for line in result.stdout.splitlines():
        match = re.match(r"chain (\d+): (\d+) mismatches", line)
        if match:
            mismatches[int(match.group(1))] = int(match.group(2))
    if result.returncode != 0 or len(mismatches) != args.chains or "SCAN SHIFT" not in result.stdout:
        return fail(f"the simulation ended without a verdict, see {args.work}/run.log")
    worst = max(mismatches, key=mismatches.get)
    total = sum(mismatches.values())
    inverting = sum(parities)
    print(f"shift      {args.pattern_bits} bits through each chain in {cycles} cycles at scan_en = 1, "
          f"latency {min(latencies)} to {max(latencies)}, {inverting} chains inverting")
    if total:
        return fail(f"{total} mismatched bits at scan_out, {mismatches[worst]} on chain {worst}")
    print(f"PASS  scan shift     {args.chains} chains, 0 mismatched bits of {args.chains * args.pattern_bits}, "
          f"{len(spares)} spare flops left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
