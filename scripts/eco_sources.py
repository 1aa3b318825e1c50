#!/usr/bin/env python3
# =====================================================================
# eco_sources.py : paths of a patched source copy under the build
# =====================================================================

# The copy keeps the project's layout, while the sign-off command,
# synthesis and the simulator read paths from the project's root. This
# rewrites the copy's design description, and writes its file lists for
# synthesis and simulation, with every path below the copy's folder.
# The bench runs get the copy's case folder.

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a patched copy's design description at the copy.")
    parser.add_argument("copy", type=pathlib.Path, help="folder of the copy, relative to the project's root")
    parser.add_argument("--file-list", default="sim/sim_files.f", help="the copy's file list")
    parser.add_argument("--synthesis-list", type=pathlib.Path, required=True,
                        help="file list for synthesis, written")
    parser.add_argument("--simulation-list", type=pathlib.Path, required=True,
                        help="file list for simulation, with the macro models, written")
    args = parser.parse_args()

    copy = args.copy.as_posix().rstrip("/")
    design_path = args.copy / "design.json"
    design = json.loads(design_path.read_text())

    def moved(path):
        if not (args.copy / path).exists():
            sys.exit(f"eco_sources: {path} is not in the copy")
        return f"{copy}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{plusargs} +cases={copy}/tests/cases" for plusargs in bench["plusargs"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    listed = []
    for line in (args.copy / args.file_list).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            listed.append(line)
    sources = [moved(line) for line in listed if not line.startswith("sim/")]
    args.synthesis_list.write_text("".join(source + "\n" for source in sources))
    args.simulation_list.write_text("".join(moved(line) + "\n" for line in listed))
    print(f"eco_sources: {len(design['files'])} design files, {len(sources)} synthesis sources in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
