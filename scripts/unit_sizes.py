#!/usr/bin/env python3
# =====================================================================
# unit_sizes.py : cell and register count of each unit
# =====================================================================
"""Tabulate the synthesis results of each unit synthesized alone."""

import argparse
import re
import sys
from pathlib import Path


def read_results(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(cells|registers)\s+(\d+)$", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    if set(figures) != {"cells", "registers"}:
        sys.exit(f"unit_sizes: no cell or register count in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("units", nargs="+")
    parser.add_argument("--flat", required=True)
    args = parser.parse_args()

    rows = [(unit, read_results(Path(args.folder) / unit / "results.txt"))
            for unit in args.units]
    flat = read_results(args.flat)
    cells = sum(figures["cells"] for _, figures in rows)
    registers = sum(figures["registers"] for _, figures in rows)

    rule = "=" * 16 + "  " + "=" * 8 + "  " + "=" * 9 + "  " + "=" * 6
    print(rule)
    print(f"{'Unit':16}  {'Cells':>8}  {'Registers':>9}  {'Share':>6}")
    print(rule)
    for unit, figures in rows:
        share = 100.0 * figures["cells"] / cells
        print(f"{unit:16}  {figures['cells']:>8,}  {figures['registers']:>9,}  {share:>5.1f}%")
    print(f"{'Sum of units':16}  {cells:>8,}  {registers:>9,}  {100.0:>5.1f}%")
    print(f"{'Flat netlist':16}  {flat['cells']:>8,}  {flat['registers']:>9,}  {'':>6}")
    print(rule)


if __name__ == "__main__":
    main()
