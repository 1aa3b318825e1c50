#!/usr/bin/env python3
# =====================================================================
# sram_liberty.py : SRAM views with a slew limit on their inputs
# =====================================================================

# The kit's SRAM views characterize input transitions only up to 227 ps
# and give their pins no limit, so the repair stages would leave slower
# edges there and the timing at those pins would be extrapolated. The
# flow reads copies written here, in which every input pin carries the
# given max_transition.

import argparse
import pathlib
import re
import sys


def add_limit(text, limit_ns):
    lines = text.splitlines(keepends=True)
    added = 0
    result = []
    for line in lines:
        result.append(line)
        match = re.match(r"(\s*)direction\s*:\s*input\s*;", line)
        if match:
            result.append(f"{match.group(1)}max_transition : {limit_ns:.3f};\n")
            added += 1
    return "".join(result), added


def main():
    parser = argparse.ArgumentParser(description="Copies of SRAM Liberty views with an input slew limit.")
    parser.add_argument("views", nargs="+", help="the kit's SRAM Liberty files")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--out", required=True, help="folder of the copies")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for view in map(pathlib.Path, args.views):
        text = view.read_text()
        if 'time_unit : "1ns"' not in text:
            print(f"sram_liberty: {view} is not in ns")
            return 1
        if re.search(r"^\s*max_transition\s*:", text, re.M):
            print(f"sram_liberty: {view} already limits a pin")
            return 1
        copy, added = add_limit(text, args.limit_ps / 1000.0)
        if added == 0:
            print(f"sram_liberty: {view} has no input pin")
            return 1
        header = (f"/* Copy of {view.name} written by flow/sram_liberty.py: "
                  f"max_transition {args.limit_ps:.0f} ps on {added} input pins and buses */\n")
        (out / view.name).write_text(header + copy)
        print(f"{view.name}: {added} input pins and buses limited to {args.limit_ps:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
