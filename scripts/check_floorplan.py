#!/usr/bin/env python3
"""Holds a placed lane or top DEF, and the flow's settings, to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

# DEF orientations for the plan's R0, MY and MX
R0 = "N"
MIRROR_Y = "FN"
MIRROR_X = "FS"

HALO_UM = 2.0
LANE_UTILIZATION = (0.40, 0.75)
TOP_ASPECT = (1.6, 2.4)
CHANNEL_UM = (8.0, 12.0)
LANE_PINS_WEST = ("seg_", "rng_")
LANE_PINS_EAST = ("out_",)
TOP_PIN_EDGES = {"seg_": "W", "out_": "E", "sel_": "N", "apb_": "S", "clk": "S", "rst_n": "S",
                 "pclk": "S", "presetn": "S", "scan_": "S", "test_mode": "S"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE")
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section[1].split(";") if section else []:
        fields = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not fields:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", fields[3])
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", fields[3])
        components[fields[1]] = {
            "master": fields[2],
            "place": (float(place[2]) / units, float(place[3]) / units, place[4]) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        }
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section[1].split(";") if section else []:
        name = re.match(r"\s*-\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if name and place:
            pins[name[1]] = (float(place[1]) / units, float(place[2]) / units, use[1] if use else "SIGNAL")
    return {"die": die, "rows": rows, "components": components, "pins": pins}


def core_box(design, sizes):
    site_height = None
    xs, ys, x1s, y1s = [], [], [], []
    for x, y, count, step in design["rows"]:
        xs.append(x)
        ys.append(y)
        x1s.append(x + count * step)
        y1s.append(y)
    site_height = min((b - a for a, b in zip(sorted(set(ys)), sorted(set(ys))[1:])), default=0.27)
    return min(xs), min(ys), max(x1s), max(y1s) + site_height


def macro_box(component, sizes):
    x, y, orient = component["place"]
    width, height, _ = sizes[component["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, ok, text):
        self.lines.append(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.failures.append(text)

    def info(self, text):
        self.lines.append("INFO " + text)


def box_distance(first, second):
    across = max(first[0] - second[2], second[0] - first[2], 0.0)
    along = max(first[1] - second[3], second[1] - first[3], 0.0)
    return max(across, along)


def pin_edge(pin, die, tolerance=0.5):
    x, y = pin[0], pin[1]
    if abs(y - die[1]) <= tolerance:
        return "S"
    if abs(y - die[3]) <= tolerance:
        return "N"
    if abs(x - die[0]) <= tolerance:
        return "W"
    if abs(x - die[2]) <= tolerance:
        return "E"
    return "inside"


def flow_setting(config, name):
    match = re.search(rf"^export\s+{name}\s*\??=\s*(\S+)", config, re.M)
    return match[1] if match else None


def check_cells(design, sizes, report, macro_area, core):
    cell_area = 0.0
    flops = 0
    scan_flops = 0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes or sizes[master][2] == "BLOCK":
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        width, height, _ = sizes[master]
        cell_area += width * height
        if re.match(r"DFF|SDF", master):
            flops += 1
            scan_flops += master.startswith("SDF")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / (core_area - macro_area)
    report.info(f"standard-cell area {cell_area:.1f} um2, core {core_area:.1f} um2, macros {macro_area:.1f} um2")
    return utilization, flops, scan_flops


def check_lane(design, sizes, config, report):
    die = design["die"]
    core = core_box(design, sizes)
    middle = (die[0] + die[2]) / 2

    # pins on the spine edge
    for name, pin in sorted(design["pins"].items()):
        if pin[2] in ("POWER", "GROUND"):
            continue
        edge = pin_edge(pin, die)
        report.check(edge == "S", f"pin {name} on the south edge (found {edge})")
        if name.startswith(LANE_PINS_WEST):
            report.check(pin[0] < middle, f"pin {name} on the west half")
        if name.startswith(LANE_PINS_EAST):
            report.check(pin[0] > middle, f"pin {name} on the east half")

    # macros
    macros = {name: c for name, c in design["components"].items()
              if sizes.get(c["master"], (0, 0, ""))[2] == "BLOCK"}
    report.check(len(macros) == 4, f"four macros (found {len(macros)})")
    keep_out = float(flow_setting(config, "LANE_MACRO_HALO") or HALO_UM)
    standard_cells = [c for c in design["components"].values()
                      if c["place"] and sizes.get(c["master"], (0, 0, "BLOCK"))[2] != "BLOCK"]
    macro_area = 0.0
    for name, component in sorted(macros.items()):
        box = macro_box(component, sizes)
        macro_area += (box[2] - box[0]) * (box[3] - box[1])
        orient = component["place"][2]
        west = (box[0] + box[2]) / 2 < middle
        north = (box[1] + box[3]) / 2 > (die[1] + die[3]) / 2
        wanted = MIRROR_Y if west else R0
        report.check(orient == wanted, f"macro {name} faces the centre ({orient}, wanted {wanted})")
        if component["master"].startswith("fakeram7_64x256"):
            report.check(north, f"payload bank {name} in a north corner")
        else:
            report.check(not north, f"register file {name} in the south band")
        clearance = min((box_distance(box, macro_box(cell, sizes)) for cell in standard_cells), default=float("inf"))
        report.check(clearance >= keep_out - 0.05, f"macro {name} keeps {clearance:.2f} um clear of cells (keep-out {keep_out} um)")
        report.check(core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3,
                     f"macro {name} inside the core")

    # utilization and scan
    utilization, flops, scan_flops = check_cells(design, sizes, report, macro_area, core)
    low, high = LANE_UTILIZATION
    report.check(low <= utilization <= high, f"utilization {100 * utilization:.1f}% within {100 * low:.0f} to {100 * high:.0f}%")
    report.check(flops > 0 and scan_flops == flops, f"every flop is a scan flop ({scan_flops} of {flops})")

    # routing layers
    report.check(flow_setting(config, "MAX_ROUTING_LAYER") == "M6", "lane routes to M6")


def check_top(design, sizes, config, lanes, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.check(TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1], f"top aspect {aspect:.2f}:1 near 2:1")

    blocks = [c for c in design["components"].values() if c["master"] == "sge_lane"]
    report.check(len(blocks) == lanes, f"{lanes} lanes placed (found {len(blocks)})")
    boxes = sorted((macro_box(c, sizes), c["place"][2]) for c in blocks)
    middle_y = (die[1] + die[3]) / 2
    north = sorted([b for b in boxes if (b[0][1] + b[0][3]) / 2 > middle_y], key=lambda b: b[0][0])
    south = sorted([b for b in boxes if (b[0][1] + b[0][3]) / 2 <= middle_y], key=lambda b: b[0][0])
    report.check(all(orient == R0 for _, orient in north), "north row in R0")
    report.check(all(orient == MIRROR_X for _, orient in south), "south row mirrored about x")
    for row in (north, south):
        for (left, _), (right, _) in zip(row, row[1:]):
            channel = right[0] - left[2]
            report.check(CHANNEL_UM[0] <= channel <= CHANNEL_UM[1], f"channel {channel:.2f} um between lanes")
    if north and south:
        spine = min(b[0][1] for b in north) - max(b[0][3] for b in south)
        report.info(f"spine height {spine:.1f} um")

    for name, pin in sorted(design["pins"].items()):
        if pin[2] in ("POWER", "GROUND"):
            continue
        for prefix, edge in TOP_PIN_EDGES.items():
            if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
                found = pin_edge(pin, die)
                report.check(found == edge, f"pin {name} on the {edge} edge (found {found})")
                break

    report.check(flow_setting(config, "MAX_ROUTING_LAYER") == "M7", "top routes to M7")


def check_against_base(design, base, report):
    lanes = {name: c["place"] for name, c in design["components"].items() if c["master"] == "sge_lane"}
    base_lanes = {name: c["place"] for name, c in base["components"].items() if c["master"] == "sge_lane"}
    report.check(set(lanes) == set(base_lanes), f"the same {len(base_lanes)} lanes as the base floorplan")
    for name in sorted(set(lanes) & set(base_lanes)):
        report.check(lanes[name] == base_lanes[name],
                     f"lane {name} at {lanes[name]} as in the base floorplan ({base_lanes[name]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--base-def", help="for a later revision: the base revision's top DEF")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    config = Path(args.config).read_text()
    missing = sorted({c["master"] for c in design["components"].values()} - set(sizes))
    report = Report()
    report.check(not missing, f"every master has a LEF size (missing: {' '.join(missing[:5])})")
    if args.level == "lane":
        check_lane(design, sizes, config, report)
    else:
        check_top(design, sizes, config, args.lanes, report)
        if args.base_def:
            check_against_base(design, read_def(args.base_def), report)

    print("\n".join(report.lines))
    passed = sum(line.startswith("PASS") for line in report.lines)
    print(f"floorplan: {passed} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
