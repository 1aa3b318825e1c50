#!/usr/bin/env python3
# =====================================================================
# check_vt_mix.py : threshold voltage mix of the placed cells
# =====================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_library  # noqa: E402
import gate_netlist  # noqa: E402


def def_masters(path):
    """Master of every component in a DEF."""
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                inside = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif inside and stripped.startswith("- "):
                masters.append(stripped.split()[2])
    return masters


def settings_limit(path, name):
    with open(path) as handle:
        match = re.search(rf"^set\s+{name}\s+([\d.]+)", handle.read(), re.M)
    if match is None:
        raise ValueError(f"{path} has no {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells.")
    parser.add_argument("layout", help="DEF, or a flat gate-level Verilog netlist")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings (slvt_limit)")
    parser.add_argument("--maximum", type=float, help="largest SLVT share in percent, instead of the settings'")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the slow LVT and SLVT)")
    args = parser.parse_args()

    if not os.path.exists(args.layout):
        print(f"FAIL  slvt share     {args.layout} does not exist")
        return 1
    maximum = args.maximum if args.maximum is not None else settings_limit(args.settings, "slvt_limit")
    cells = cell_library.read_liberty(args.liberty or cell_library.cell_libraries())
    if args.layout.endswith(".def"):
        masters = def_masters(args.layout)
    else:
        masters = [master for master, _ in gate_netlist.read_netlist(args.layout).instances.values()]

    # Logic cells have a Liberty view with an output. Taps, fill, decaps
    # and macros are counted apart.
    counts = {}
    other = 0
    for master in masters:
        cell = cells.get(master)
        if cell is None or not cell_library.outputs(cell):
            other += 1
            continue
        vt = cell_library.vt_of(master) or "other"
        counts[vt] = counts.get(vt, 0) + 1
    logic = sum(counts.values())
    if logic == 0:
        print(f"FAIL  slvt share     no standard cells in {args.layout}")
        return 1
    slvt = counts.get("SLVT", 0)
    share = 100.0 * slvt / logic
    share_all = 100.0 * slvt / (logic + other)
    mix = ", ".join(f"{counts[vt]} {vt}" for vt in sorted(counts))
    print(f"cells      {logic} standard cells ({mix}), {other} taps, fill, decaps and macros")
    print(f"           {share_all:.2f} % SLVT if those are counted too")
    unknown = counts.get("other", 0) + counts.get("RVT", 0)
    passed = share <= maximum and unknown == 0
    note = f", {unknown} cells neither LVT nor SLVT" if unknown else ""
    print(f"{'PASS' if passed else 'FAIL'}  slvt share     {share:.2f} % of standard cells "
          f"(at most {maximum:.0f} %){note}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
