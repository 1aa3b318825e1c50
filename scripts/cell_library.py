# =====================================================================
# cell_library.py : Liberty cell functions and simulation models
# =====================================================================

import glob
import gzip
import os
import re

PLATFORM = "/opt/orfs/flow/platforms/asap7"
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VT_SUFFIX = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT"}

GROUP_START = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def cell_libraries(platform=PLATFORM, vts=("LVT", "SLVT"), corner="SS"):
    """The standard-cell Liberty files of one corner, the slow one by default."""
    paths = []
    for vt in vts:
        for group in CELL_GROUPS:
            paths += sorted(glob.glob(os.path.join(platform, "lib", "NLDM",
                                                   f"asap7sc7p5t_{group}_{vt}_{corner}_*.lib*")))
    return paths


def vt_of(master):
    for suffix, vt in VT_SUFFIX.items():
        if master.endswith(suffix):
            return vt
    return None


# ---------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------
def read_liberty(paths):
    """Cells with their pins, functions and storage elements.

    Only the attributes that logic needs are kept. Timing and power
    groups are skipped by depth, so a file is read in one pass.
    """
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            read_one(handle, cells)
    return cells


def read_one(handle, cells):
    stack = []
    cell = None
    pin = None
    storage = None
    for line in handle:
        if "{" in line:
            match = GROUP_START.match(line)
            kind, name = match.groups() if match else ("", "")
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"name": name, "pins": {}, "ff": None, "latch": None, "clock_gate": None}
                cells[name] = cell
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = {"direction": None, "function": None, "gate_role": None}
                for single in name.split(","):
                    cell["pins"][single.strip()] = pin
            elif kind in ("ff", "latch") and cell is not None and len(stack) == 3:
                state, inverse = [word.strip() for word in name.split(",")]
                storage = {"state": state, "inverse": inverse}
                cell[kind] = storage
            if "}" not in line:
                continue
        if "}" in line:
            for _ in range(line.count("}")):
                if not stack:
                    break
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
                elif kind in ("ff", "latch") and len(stack) == 2:
                    storage = None
            continue
        match = ATTRIBUTE.match(line)
        if not match or cell is None:
            continue
        key, value = match.group(1), match.group(2).strip()
        depth = len(stack)
        if depth == 2 and key == "clock_gating_integrated_cell":
            cell["clock_gate"] = value
        elif depth == 3 and pin is not None:
            if key == "direction":
                pin["direction"] = value
            elif key in ("function", "state_function"):
                pin["function"] = value
            elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                pin["gate_role"] = key[len("clock_gate_"):-len("_pin")]
        elif depth == 3 and storage is not None:
            storage[key] = value


# ---------------------------------------------------------------------
# Cell roles
# ---------------------------------------------------------------------
def inputs(cell):
    return [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]


def outputs(cell):
    return [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]


def is_sequential(cell):
    return cell["ff"] is not None or cell["latch"] is not None


def is_clock_gate(cell):
    return cell["clock_gate"] is not None


def buffer_kind(cell):
    """'buffer' or 'inverter' for a one-input, one-output follower, else None."""
    if is_sequential(cell) or is_clock_gate(cell):
        return None
    ins, outs = inputs(cell), outputs(cell)
    if len(ins) != 1 or len(outs) != 1:
        return None
    function = (cell["pins"][outs[0]]["function"] or "").replace(" ", "")
    function = function.strip("()")
    if function == ins[0]:
        return "buffer"
    if function in ("!" + ins[0], ins[0] + "'", "!(" + ins[0] + ")"):
        return "inverter"
    return None


def clock_gate_pins(cell):
    """Clock, enable, test and output pins of an integrated clock gate."""
    roles = {pin["gate_role"]: name for name, pin in cell["pins"].items() if pin["gate_role"]}
    return roles.get("clock"), roles.get("enable"), roles.get("test"), roles.get("out")


def flop_edge(cell):
    """'posedge' or 'negedge' for a flop, from its clocked_on expression."""
    clocked_on = cell["ff"]["clocked_on"].replace(" ", "")
    return "negedge" if clocked_on.startswith("!") or clocked_on.endswith("'") else "posedge"


def flop_clock_pin(cell):
    return re.sub(r"[!'() ]", "", cell["ff"]["clocked_on"])


# ---------------------------------------------------------------------
# Verilog models
# ---------------------------------------------------------------------
def verilog_expression(function):
    """Liberty Boolean expression in Verilog operators."""
    text = function.strip()
    text = re.sub(r"(\w+)'", r"~\1", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    text = re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", text)
    return text


def model(cell):
    """A zero-delay Verilog module for one cell."""
    name = cell["name"]
    ports = [pin for pin, data in cell["pins"].items() if data["direction"] in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")

    if is_clock_gate(cell):
        clock, enable, test, out = clock_gate_pins(cell)
        opened = f"{enable} | {test}" if test else enable
        if cell["clock_gate"].startswith("latch_posedge"):
            lines += ["  reg enable_latched;",
                      f"  always_latch if (!{clock}) enable_latched = {opened};",
                      f"  assign {out} = {clock} & enable_latched;"]
        else:
            lines += ["  reg enable_latched;",
                      f"  always_latch if ({clock}) enable_latched = {opened};",
                      f"  assign {out} = {clock} | ~enable_latched;"]
    elif cell["ff"] is not None:
        storage = cell["ff"]
        edge = flop_edge(cell)
        clock = flop_clock_pin(cell)
        lines += [f"  reg {storage['state']};",
                  f"  wire {storage['inverse']} = ~{storage['state']};",
                  f"  always @({edge} {clock}) {storage['state']} <= {verilog_expression(storage['next_state'])};"]
    elif cell["latch"] is not None:
        storage = cell["latch"]
        lines += [f"  reg {storage['state']};",
                  f"  wire {storage['inverse']} = ~{storage['state']};",
                  f"  always_latch if ({verilog_expression(storage['enable'])}) "
                  f"{storage['state']} = {verilog_expression(storage['data_in'])};"]

    for pin in outputs(cell):
        function = cell["pins"][pin]["function"]
        if function and not is_clock_gate(cell):
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cells, masters, path, empty=()):
    """Models of the named masters; those without a Liberty cell are returned.

    Masters in empty, such as taps and fill, get a module without ports.
    """
    missing = []
    with open(path, "w") as handle:
        handle.write("// Zero-delay cell models written from Liberty\n")
        handle.write("`timescale 1ns/1ps\n\n")
        for master in sorted(masters):
            if master in cells:
                handle.write(model(cells[master]) + "\n")
            elif master in empty:
                handle.write(f"module {master};\nendmodule\n\n")
            else:
                missing.append(master)
    return missing
