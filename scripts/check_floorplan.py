#!/usr/bin/env python3
# =====================================================================
# check_floorplan.py : placed layout against the floorplan targets
# =====================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


# ---------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------
def read_settings(path):
    """Plain 'set name value' lines of a Tcl settings file."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("["):
            continue
        value = value.strip("{}")
        if "$" in value:
            for key, known in settings.items():
                value = value.replace("$" + key, str(known))
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def words(value):
    return str(value).split()


# ---------------------------------------------------------------------
# LEF: sizes, classes and the edge that holds a macro's signal pins
# ---------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("MACRO", "SITE") and name is None and not line.rstrip().endswith(";"):
                name = fields[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins_x": [], "pins": {}}
            elif name is None:
                continue
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                name = None
            elif fields[0] == "CLASS" and pin is None:
                masters[name]["class"] = fields[1]
            elif fields[0] == "SIZE":
                masters[name]["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = {"name": fields[1], "power": False}
            elif fields[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin["name"]] = fields[1].rstrip(";")
            elif fields[0] == "USE" and pin is not None:
                pin["power"] = fields[1].rstrip(";") in ("POWER", "GROUND")
                if pin["power"]:
                    masters[name]["pins"].pop(pin["name"], None)
            elif fields[0] == "RECT" and pin is not None and not pin["power"]:
                x1, x2 = float(fields[1]), float(fields[3])
                masters[name]["pins_x"].append((x1 + x2) / 2)
            elif fields[0] == "END" and pin is not None and len(fields) > 1 and fields[1] == pin["name"]:
                pin = None
    return masters


def pin_edge(master):
    """Edge of the signal pins in the R0 frame: west or east."""
    width = master["size"][0]
    if not master["pins_x"]:
        return None
    mean = sum(master["pins_x"]) / len(master["pins_x"])
    return "west" if mean < width / 2 else "east"


# ---------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------
def read_def(path):
    design = {"dbu": 1000.0, "die": None, "rows": [], "components": {},
              "pins": {}, "nets": {}, "net_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                                 max(numbers[0::2]), max(numbers[1::2]))
            elif stripped.startswith("ROW "):
                fields = stripped.split()
                design["rows"].append((float(fields[3]), float(fields[4]),
                                       fields[2], int(fields[7]), int(fields[9]),
                                       float(fields[11]), float(fields[12])))
            elif stripped.split()[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        parse_statement(design, section, statement.strip())
        statement = ""
    return design


def parse_statement(design, section, text):
    if not text.startswith("-"):
        return
    fields = text.split()
    if section == "COMPONENTS":
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
        design["components"][fields[1]] = {
            "master": fields[2],
            "at": (float(placed.group(2)), float(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": tuple(float(value) for value in halo.groups()) if halo else None,
        }
    elif section == "PINS":
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        layer = re.search(r"\+ LAYER (\w+)", text)
        rect = re.search(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        net = re.search(r"\+ NET (\S+)", text)
        if re.search(r"\+ USE (POWER|GROUND)|\+ SPECIAL", text):
            return
        design["pins"][fields[1]] = {
            "at": (float(placed.group(2)), float(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
            "layer": layer.group(1) if layer else None,
            "rect": tuple(float(value) for value in rect.groups()) if rect else None,
            "shapes": len(re.findall(r"\+ LAYER ", text)),
            "net": net.group(1) if net else None,
        }
    elif section == "NETS":
        name = fields[1]
        body = text.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", text):
            design["net_layers"].add(layer)


# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        if not passed:
            self.failed += 1


def oriented_size(master, orient):
    width, height = master["size"]
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def macro_boxes(design, masters):
    boxes = {}
    dbu = design["dbu"]
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "BLOCK" or component["at"] is None:
            continue
        width, height = oriented_size(master, component["orient"])
        x, y = component["at"][0] / dbu, component["at"][1] / dbu
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def layer_index(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def check(args):
    settings = read_settings(args.settings)
    lef_paths = args.lef or sorted(glob.glob(os.path.join(str(settings["platform"]), "lef", "*.lef")))
    masters = read_lef(lef_paths)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    report = Report()

    missing = sorted({component["master"] for component in design["components"].values()
                      if component["master"] not in masters})
    if missing:
        report.result("masters", False, f"no LEF for {', '.join(missing[:5])}")
        return report

    # Core: rows and macros together
    macros = macro_boxes(design, masters)
    xs, ys = [], []
    for x, y, site, count_x, count_y, step_x, step_y in design["rows"]:
        site_width, site_height = masters[site]["size"] if site in masters else (step_x / dbu, 0.0)
        xs += [x / dbu, x / dbu + count_x * site_width]
        ys += [y / dbu, y / dbu + count_y * site_height]
    for box in macros.values():
        xs += [box[0], box[2]]
        ys += [box[1], box[3]]
    core = (min(xs), min(ys), max(xs), max(ys))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height

    # Utilization
    macro_area = 0.0
    tap_area = 0.0
    cell_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif "TAPCELL" in component["master"]:
            tap_area += area
        elif master["class"] == "CORE" and not component["master"].startswith(("FILLER", "DECAP")):
            cell_area += area
    measured = 100.0 * (macro_area + tap_area + cell_area) / core_area
    target = float(settings["utilization"])
    if args.stage == "placed":
        growth = float(settings.get("growth_after_placement", 0.0))
        projected = 100.0 * (macro_area + tap_area + cell_area * (1.0 + growth)) / core_area
        report.result("utilization", abs(projected - target) <= 1.0 and measured <= target + 1.0,
                      f"{projected:.2f} % once routed ({measured:.2f} % placed, target {target:.1f} +- 1)")
    else:
        report.result("utilization", abs(measured - target) <= 1.0,
                      f"{measured:.2f} % (target {target:.1f} +- 1)")

    # Aspect
    aspect = core_width / core_height
    wanted = float(settings["aspect_ratio"])
    report.result("aspect", abs(aspect - wanted) <= 0.02 * wanted,
                  f"{aspect:.3f} for a core of {core_width:.2f} x {core_height:.2f} um (target {wanted} +- 2 %)")

    # Keep-outs
    halo = float(settings["macro_halo"])
    bare = [name for name in macros
            if design["components"][name]["halo"] is None
            or min(design["components"][name]["halo"]) / dbu < halo - 1e-6]
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "CORE" or component["at"] is None:
            continue
        x, y = component["at"][0] / dbu, component["at"][1] / dbu
        right, top = x + master["size"][0], y + master["size"][1]
        for box in macros.values():
            reach = halo - 1e-3
            if x < box[2] + reach and right > box[0] - reach and y < box[3] + reach and top > box[1] - reach:
                intruders.append(name)
                break
    report.result("keep-outs", not bare and not intruders,
                  f"{len(macros)} macros, {len(bare)} without a {halo} um halo"
                  + (f" ({bare[0]})" if bare else "")
                  + f", {len(intruders)} cells inside one" + (f" ({intruders[0]})" if intruders else ""))

    # Pin sides
    die = design["die"]
    misplaced = []
    for side, patterns in (("west", words(settings["west_pins"])), ("east", words(settings["east_pins"]))):
        for pin_name, pin in design["pins"].items():
            if not any(fnmatch.fnmatchcase(pin_name, pattern) for pattern in patterns):
                continue
            if pin["at"] is None:
                misplaced.append(f"{pin_name} unplaced")
                continue
            x = pin["at"][0]
            edge = die[0] if side == "west" else die[2]
            if abs(x - edge) > 1.0 * dbu:
                misplaced.append(f"{pin_name} at x = {x / dbu:.3f} um, not on the {side} edge")
    report.result("pin sides", not misplaced,
                  f"{len(design['pins'])} pins, {len(misplaced)} misplaced"
                  + (f" ({misplaced[0]})" if misplaced else ""))

    # Kept outline and pin plan
    check_outline(design, masters, settings, report)
    check_pin_plan(design, settings, report)

    # Macro orientation and pin edges
    minimum = float(settings["channel_minimum"])
    wrong = []
    for name, box in macros.items():
        component = design["components"][name]
        orient = ORIENT_NAMES.get(component["orient"], component["orient"])
        if orient not in ("R0", "MY"):
            wrong.append(f"{name} in {orient}")
            continue
        edge = pin_edge(masters[component["master"]])
        if edge is None:
            continue
        if orient == "MY":
            edge = "east" if edge == "west" else "west"
        if edge == "west":
            gap_left, gap_right = core[0], box[0]
        else:
            gap_left, gap_right = box[2], core[2]
        for other, other_box in macros.items():
            if other == name or other_box[1] >= box[3] or other_box[3] <= box[1]:
                continue
            if edge == "west" and other_box[2] <= box[0] + 1e-6:
                gap_left = max(gap_left, other_box[2])
            if edge == "east" and other_box[0] >= box[2] - 1e-6:
                gap_right = min(gap_right, other_box[0])
        if gap_right - gap_left < minimum:
            wrong.append(f"{name} pins face {gap_right - gap_left:.2f} um on the {edge}")
    report.result("orientation", not wrong,
                  f"{len(macros)} macros in R0 or MY with pins on a channel of {minimum} um or more, "
                  f"{len(wrong)} not" + (f" ({wrong[0]})" if wrong else ""))

    # Signal layers
    top_allowed = layer_index(str(settings["signal_layers"]).split("-")[-1])
    used = {layer for layer in design["net_layers"] if layer_index(layer)}
    used |= {pin["layer"] for pin in design["pins"].values() if layer_index(pin["layer"])}
    too_high = sorted(layer for layer in used if layer_index(layer) > 7)
    report.result("layers", top_allowed is not None and top_allowed <= 7 and not too_high,
                  f"signal layers {settings['signal_layers']}, used {', '.join(sorted(used)) or 'none'}")

    # Scan chains
    if args.chains:
        check_chains(design, masters, settings, report)
    return report


def row_extent(design, masters):
    """Bounding box of the rows in um, or None without rows or their site sizes."""
    dbu = design["dbu"]
    boxes = []
    for x, y, site, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in masters:
            return None
        site_width, site_height = masters[site]["size"]
        right = x / dbu + (count_x - 1) * step_x / dbu + site_width
        top = y / dbu + (count_y - 1) * step_y / dbu + site_height
        boxes.append((x / dbu, y / dbu, right, top))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def box_text(box):
    return f"({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})"


def check_outline(design, masters, settings, report):
    if "core_size" not in settings or "core_margin" not in settings:
        report.result("outline", False, "core_size or core_margin missing from the settings")
        return
    held = words(settings["core_size"])
    if not held:
        report.result("outline", True, "core_size is empty, so the outline is not held")
        return
    try:
        held_width, held_height = (float(value) for value in held)
        margin = float(settings["core_margin"])
    except ValueError:
        report.result("outline", False,
                      f"core_size {{{settings['core_size']}}} or core_margin {settings['core_margin']} "
                      "is not a number, or core_size is not two")
        return

    # Core from the rows, checked against the die less the margin
    tolerance = 1e-3
    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"]) if design["die"] else None
    from_die = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin) if die else None
    from_rows = row_extent(design, masters)
    if from_rows is None and from_die is None:
        report.result("outline", False, "no DIEAREA and no rows with a known site")
        return
    problems = []
    if from_rows is not None:
        core, source = from_rows, "the rows"
        if from_die is not None and max(abs(a - b) for a, b in zip(from_rows, from_die)) > tolerance:
            problems.append(f"rows span {box_text(from_rows)}, DIEAREA less {margin} um gives {box_text(from_die)}")
    else:
        core, source = from_die, f"DIEAREA less {margin} um (no rows)"
    width, height = core[2] - core[0], core[3] - core[1]
    if abs(width - held_width) > tolerance or abs(height - held_height) > tolerance:
        problems.append(f"core {width:.3f} x {height:.3f} um, held {held_width:.3f} x {held_height:.3f}")
    if die is not None:
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        want_width, want_height = held_width + 2 * margin, held_height + 2 * margin
        if abs(die_width - want_width) > tolerance or abs(die_height - want_height) > tolerance:
            problems.append(f"die {die_width:.3f} x {die_height:.3f} um, "
                            f"held {want_width:.3f} x {want_height:.3f}")
    else:
        problems.append("no DIEAREA")
    if problems:
        report.result("outline", False, "; ".join(problems))
        return
    agreed = ", which match DIEAREA less the margin" if from_rows is not None else ""
    report.result("outline", True,
                  f"core {width:.3f} x {height:.3f} um from {source}{agreed}, "
                  f"die {die_width:.3f} x {die_height:.3f} um with a {margin} um margin")


def read_pin_plan(path):
    """Ports of a pin plan as {name: (layer, x, y, width, height)} in um."""
    plan = {}
    twice = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        try:
            if len(fields) != 6:
                raise ValueError
            values = tuple(float(value) for value in fields[2:])
        except ValueError:
            raise ValueError(f"line {number} not parsed: {line.strip()}")
        if fields[0] in plan:
            twice.append(fields[0])
        plan[fields[0]] = (fields[1],) + values
    return plan, twice


def check_pin_plan(design, settings, report):
    if "pin_plan" not in settings:
        report.result("pin plan", False, "pin_plan missing from the settings")
        return
    path = str(settings["pin_plan"]).strip()
    if not path:
        report.result("pin plan", True, "pin_plan is empty, so no plan is held")
        return
    try:
        plan, twice = read_pin_plan(path)
    except (OSError, ValueError) as error:
        report.result("pin plan", False, f"{path}: {error}")
        return
    if not plan:
        report.result("pin plan", False, f"{path} lists no port")
        return

    # Each planned port against the DEF, in um
    tolerance = 1e-3
    dbu = design["dbu"]
    differences = [f"{name} listed twice" for name in twice]
    for name, (layer, x, y, width, height) in plan.items():
        pin = design["pins"].get(name)
        if pin is None:
            differences.append(f"{name} not in the DEF")
            continue
        if pin["at"] is None or pin["rect"] is None:
            differences.append(f"{name} has no place or shape")
            continue
        if pin["shapes"] != 1:
            differences.append(f"{name} has {pin['shapes']} shapes")
        if pin["layer"] != layer:
            differences.append(f"{name} on {pin['layer']}, plan {layer}")
        at_x, at_y = pin["at"][0] / dbu, pin["at"][1] / dbu
        if abs(at_x - x) > tolerance or abs(at_y - y) > tolerance:
            differences.append(f"{name} at ({at_x:.3f} {at_y:.3f}), plan ({x:.3f} {y:.3f})")
        left, bottom, right, top = (value / dbu for value in pin["rect"])
        if pin["orient"] in ("W", "E", "FW", "FE"):
            left, bottom, right, top = bottom, left, top, right
        if abs(right - left - width) > tolerance or abs(top - bottom - height) > tolerance:
            differences.append(f"{name} is {right - left:.3f} x {top - bottom:.3f} um, "
                               f"plan {width:.3f} x {height:.3f}")
    for name in sorted(design["pins"]):
        if name not in plan:
            differences.append(f"{name} not in the plan")

    if differences:
        report.result("pin plan", False,
                      f"{len(differences)} difference{'s' if len(differences) > 1 else ''} from {path}: "
                      + ", ".join(differences[:5]))
    else:
        report.result("pin plan", True,
                      f"{len(plan)} ports as in {path}, and no other signal port in the DEF")


def check_chains(design, masters, settings, report):
    components = design["components"]
    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    plain = [name for name, component in components.items() if component["master"].startswith("DFF")]
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    # The scan enable port, and the nets that buffers carry it to
    enable_nets, queue = set(), [net_of.get(("PIN", "scan_en"))]
    while queue:
        current = queue.pop()
        if current is None or current in enable_nets:
            continue
        enable_nets.add(current)
        for inst, pin in design["nets"].get(current, []):
            if inst != "PIN" and pin == "A" and masters[components[inst]["master"]]["pins"] == {"A": "INPUT", "Y": "OUTPUT"}:
                queue.append(net_of.get((inst, "Y")))
    output_gate = settings.get("scan_out_gate")

    # Buffers and inverters are the cells whose only pins are A and Y. A
    # chain may end in the scan output gate, whose other input is scan_en.
    def reached(net):
        """Scan inputs and scan outputs that a net reaches, through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif inst in flops and pin == "SI":
                    found.append((inst, pin))
                elif masters[components[inst]["master"]]["pins"] == {"A": "INPUT", "Y": "OUTPUT"} and pin == "A":
                    output = net_of.get((inst, "Y"))
                    if output:
                        queue.append(output)
                elif (components[inst]["master"] == output_gate and pin == "A"
                      and net_of.get((inst, "B")) in enable_nets):
                    output = net_of.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found

    chains = int(settings.get("scan_chains", 16))
    lengths, problems, visited = [], [], set()
    for index in range(chains):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        while True:
            if net is None:
                problems.append(f"chain {index} is open after {length} flops")
                break
            following = reached(net)
            if following == [("PIN", f"scan_out[{index}]")]:
                break
            if len(following) != 1 or following[0][0] == "PIN":
                problems.append(f"chain {index} forks or ends wrongly after {length} flops")
                break
            flop = following[0][0]
            if flop in visited:
                problems.append(f"chain {index} loops at {flop}")
                break
            visited.add(flop)
            length += 1
            net = net_of.get((flop, "QN")) or net_of.get((flop, "Q"))
        lengths.append(length)

    # Spare flops: a spare name and a clock from tie cells only
    def tied(net):
        drivers = [(inst, pin) for inst, pin in design["nets"].get(net, [])
                   if inst == "PIN" or masters[components[inst]["master"]]["pins"].get(pin) in ("OUTPUT", "INOUT")]
        return bool(drivers) and all(
            inst != "PIN" and set(masters[components[inst]["master"]]["pins"].values()) == {"OUTPUT"}
            for inst, _ in drivers)

    prefix = str(settings.get("spare_prefix", "spare_"))
    spares = set()
    for name in sorted((flops - visited) | set(plain)):
        if not prefix or not name.startswith(prefix):
            continue
        clock = net_of.get((name, "CLK"))
        if clock is not None and tied(clock):
            spares.add(name)
        else:
            problems.append(f"spare flop {name} on a clock, net {clock or 'open'}")
    plain = [name for name in plain if name not in spares]

    left_out = len(flops - visited - spares)
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    report.result("scan chains", not problems and not left_out and not plain and balanced,
                  f"{chains} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                  f"{left_out} scan flops and {len(plain)} plain flops outside them, "
                  f"{len(spares)} spare flops left out"
                  + (f" ({problems[0]})" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan targets.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow's settings")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's)")
    parser.add_argument("--stage", choices=("placed", "routed"), default="routed",
                        help="placed projects the cell area still to come")
    parser.add_argument("--chains", action="store_true", help="also check the stitched scan chains")
    args = parser.parse_args()
    if not os.path.exists(args.def_file):
        print(f"FAIL  input          {args.def_file} does not exist")
        return 1
    report = check(args)
    print(f"{report.failed} failed" if report.failed else "floorplan check passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
