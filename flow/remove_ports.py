#!/usr/bin/env python3
# =====================================================================
# remove_ports.py : netlist copy without the named top ports
# =====================================================================
"""Write a copy of a flat netlist in which the named ports of the top
module become plain wires, for an equivalence check against an RTL
reference that lacks them."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"remove_ports: module {top} not found")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {missing[0]}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    end = text.find("endmodule", body_start)
    body = text[body_start:end]

    # Declarations
    # Each removed port keeps its net as a wire of the same width.
    for port in ports:
        declaration = re.compile(
            r"^(\s*)(?:input|output|inout)(\s*(?:wire\s*)?(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;",
            re.M,
        )
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no declaration of port {port}")

    return text[: header.start()] + f"module {top}({kept});" + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as target:
        target.write(remove_ports(text, arguments.top, arguments.port))


if __name__ == "__main__":
    main()
