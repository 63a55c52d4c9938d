#!/usr/bin/env python3
"""Holds both levels' layouts and sign-off reports to the targets that the sign-off command doesn't measure."""

import argparse
import functools
import json
import os
import re
import sys
from pathlib import Path

from check_floorplan import TOP_ASPECT

# Lane utilization
# The outline was solved for the base netlist at RTL freeze and is fixed since
# release 1.0, so half a point either way holds a later base netlist to 51%.
UTILIZATION = 51.0
UTILIZATION_TOLERANCE = 0.5

SLVT_SHARE_MAX = 35.0
CHANNEL_MAX_UM = 12.0
IR_SUM_MAX_PCT = 3.0
CELLS_PLANNED = 206000

NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(\w+)$")
ROTATED = ("E", "W", "FE", "FW")

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = Path(FLOW_HOME) / "platforms" / "asap7" / "lef"
DEFAULT_LEFS = [PLATFORM_LEF / name for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef",
    "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
LANE_RESULTS = Path("build/sge_lane/results/asap7/sge_lane/base")
TOP_RESULTS = Path("build/sge_top/results/asap7/sge_top/base")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1

    def figure(self, name, text):
        print(f"INFO {name}: {text}")

    def run(self, name, action):
        try:
            action()
        except Unreadable as error:
            self.check(name, False, f"not run, {error}")
        except (OSError, ValueError, KeyError, IndexError, TypeError, ZeroDivisionError) as error:
            self.check(name, False, f"not run, {type(error).__name__}: {error}")


def lane_count(package):
    text = read_text(package)
    match = re.search(r"localparam\s+int\s+N_LANES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise Unreadable(f"{package}: no N_LANES")
    return int(match[1])


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"\bCLASS (\w+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE")
    if not sizes:
        raise Unreadable("no LEF macro sizes read")
    return sizes


@functools.lru_cache(maxsize=None)
def read_def(path):
    """Die, rows and components of a DEF, failing on any section it can't read."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units[1])

    rows = []
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))

    components = []
    for entry in section[2].split(";"):
        if not entry.strip():
            continue
        fields = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not fields:
            raise Unreadable(f"{path}: unread component entry '{entry.strip()[:60]}'")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components.append({
            "name": fields[1],
            "master": fields[2],
            "place": (int(place[1]) / scale, int(place[2]) / scale, place[3]) if place else None,
        })
    if len(components) != int(section[1]):
        raise Unreadable(f"{path}: {len(components)} components read of {section[1]}")
    return {"die": [int(value) / scale for value in die.groups()], "rows": rows,
            "components": components}


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise Unreadable("no ROW lines in the DEF")
    heights = sorted({y for _, y, _ in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0.27)
    return (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + width for x, _, width in rows), max(heights) + row_height)


def box(component, width, height):
    x, y, orient = component["place"]
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


def is_block(master, sizes):
    return sizes[master][2] == "BLOCK"


def standard_cells(design, sizes):
    """Cells as placed, without fill, taps, decap and blocks."""
    unknown = sorted({c["master"] for c in design["components"]} - set(sizes))
    if unknown:
        raise Unreadable(f"no LEF size for {', '.join(unknown[:5])}")
    return [c for c in design["components"]
            if not is_block(c["master"], sizes) and not NOT_COUNTED.match(c["master"])]


def netlist_masters(path):
    masters = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    text = read_text(path)
    if not re.search(r"^\s*module\b", text, re.M):
        raise Unreadable(f"{path}: no module")
    for line in text.splitlines():
        match = instance.match(line)
        if match and match[1] not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[match[1]] = masters.get(match[1], 0) + 1
    if not masters:
        raise Unreadable(f"{path}: no cell instances")
    return masters


def scan_twin(master):
    match = PLAIN_FLOP.match(master)
    return f"SDFHx{match[1]}_ASAP7_75t_{match[2]}" if match else master


def check_utilization(args, sizes, report):
    lane = read_def(args.lane_def)
    core = core_box(lane)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = [c for c in lane["components"] if c["master"] in sizes and is_block(c["master"], sizes)]
    if not macros:
        raise Unreadable(f"{args.lane_def}: no macros")
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros)
    free_area = core_area - macro_area

    def netlist_area(path):
        masters = netlist_masters(path)
        unknown = sorted(m for m in masters if m not in sizes or scan_twin(m) not in sizes)
        if unknown:
            raise Unreadable(f"{path}: no LEF size for {', '.join(unknown[:5])}")
        synthesized = 0.0
        scanned = 0.0
        flops = 0
        for master, count in masters.items():
            if is_block(master, sizes):
                continue
            twin = scan_twin(master)
            flops += count if twin != master else 0
            synthesized += count * sizes[master][0] * sizes[master][1]
            scanned += count * sizes[twin][0] * sizes[twin][1]
        return synthesized, scanned, flops

    synthesized, scanned, flops = netlist_area(args.lane_netlist)
    placed = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in standard_cells(lane, sizes))

    report.figure("lane core", f"{core_area:.1f} um2 less {len(macros)} macros of {macro_area:.1f} um2 "
                  f"leaves {free_area:.1f} um2")
    figures = {
        "synthesized": 100 * synthesized / free_area,
        "scan": 100 * scanned / free_area,
    }
    report.figure("lane utilization, synthesized netlist",
                  f"{figures['synthesized']:.1f}% ({synthesized:.1f} um2, plain flops)")
    report.figure("lane utilization, after the scan swap",
                  f"{figures['scan']:.1f}% ({scanned:.1f} um2, {flops} flops swapped, the outline's basis)")
    report.figure("lane utilization, as placed", f"{100 * placed / free_area:.1f}% ({placed:.1f} um2)")
    value = figures[args.utilization_basis]

    # A later revision keeps the base outline, so its utilization is reported beside the base's
    if args.base_lane_netlist:
        base_scanned = netlist_area(args.base_lane_netlist)[1]
        report.figure("lane utilization against the base revision",
                      f"{value:.1f}% of the {args.utilization_basis} netlist, base "
                      f"{100 * base_scanned / free_area:.1f}% in the same outline, not judged")
        return
    low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
    report.check("lane utilization", low <= value <= high,
                 f"{value:.1f}% of the {args.utilization_basis} netlist, "
                 f"target {UTILIZATION:.1f}% within {low:.1f} to {high:.1f}%")


def slvt_share(design, sizes, name, report):
    cells = standard_cells(design, sizes)
    if not cells:
        raise Unreadable(f"{name}: no standard cells")
    slvt = sum(1 for c in cells if SLVT.search(c["master"]))
    share = 100 * slvt / len(cells)
    report.check(f"{name} SLVT share", share <= SLVT_SHARE_MAX,
                 f"{share:.1f}% ({slvt} of {len(cells)} cells), at most {SLVT_SHARE_MAX:.0f}%")
    return slvt, len(cells)


def lane_size(args, sizes):
    if args.lane_master in sizes:
        width, height, _ = sizes[args.lane_master]
        return width, height
    die = read_def(args.lane_def)["die"]
    return die[2] - die[0], die[3] - die[1]


def check_slvt(args, sizes, report):
    lanes = lane_count(args.package)
    lane_slvt, lane_cells = slvt_share(read_def(args.lane_def), sizes, "lane", report)
    top = read_def(args.top_def)
    top_sizes = dict(sizes)
    width, height = lane_size(args, sizes)
    top_sizes[args.lane_master] = (width, height, "BLOCK")
    top_slvt, top_cells = slvt_share(top, top_sizes, "top", report)
    share = 100 * (lanes * lane_slvt + top_slvt) / (lanes * lane_cells + top_cells)
    report.figure("SLVT share in all", f"{share:.1f}% over {lanes} lanes and the top")


def check_floorplan(args, sizes, report):
    lanes = lane_count(args.package)
    top = read_def(args.top_def)
    die = top["die"]
    width, height = lane_size(args, sizes)
    blocks = [c for c in top["components"] if c["master"] == args.lane_master]
    report.check("top lanes", len(blocks) == lanes, f"{len(blocks)} lanes placed, {lanes} in the package")
    if not blocks:
        raise Unreadable(f"{args.top_def}: no {args.lane_master} instances")
    if any(c["place"] is None for c in blocks):
        raise Unreadable(f"{args.top_def}: a lane is not placed")

    rows = {}
    for block in blocks:
        lane_box = box(block, width, height)
        rows.setdefault(round(lane_box[1], 3), []).append(lane_box)
    gaps = []
    for y, row in sorted(rows.items()):
        row.sort()
        for left, right in zip(row, row[1:]):
            gaps.append(right[0] - left[2])
    if not gaps:
        raise Unreadable(f"{args.top_def}: no two lanes side by side")
    for gap in gaps:
        report.check("channel", 0.0 <= gap <= CHANNEL_MAX_UM,
                     f"{gap:.2f} um between lanes, at most {CHANNEL_MAX_UM:.0f} um")
    report.figure("lane rows", f"{len(rows)} rows, lane {width:.3f} x {height:.3f} um")

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    report.check("top aspect", TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1],
                 f"{aspect:.2f}:1 ({die_width:.1f} x {die_height:.1f} um), "
                 f"near 2:1 within {TOP_ASPECT[0]} to {TOP_ASPECT[1]}")


def ir_drop(folder, level):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Unreadable(f"the {level} sign-off has no report ({path})")
    report = json.loads(path.read_text())
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise Unreadable(f"the {level} sign-off did not run its ir check ({path})")
    if report["checks"]["ir"].get("status") not in ("pass", "fail"):
        raise Unreadable(f"the {level} ir check ended as {report['checks']['ir'].get('status')}")
    figures = dict(report.get("figures", {}))
    # A check's own figures may come as records with their value inside.
    for name, figure in report["checks"]["ir"].get("figures", {}).items():
        figures[name] = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(figures.get("ir_drop_pct"), (int, float)):
        raise Unreadable(f"the {level} sign-off report has no ir_drop_pct ({path})")
    return float(figures["ir_drop_pct"]), report.get("top", "?")


def check_ir(args, sizes, report):
    lane, lane_name = ir_drop(args.lane_signoff, "lane")
    top, top_name = ir_drop(args.top_signoff, "top")
    report.figure("IR drop", f"lane ({lane_name}) {lane:.2f}%, top ({top_name}) {top:.2f}%")
    total = lane + top
    report.check("IR sum", total <= IR_SUM_MAX_PCT, f"{total:.2f}% of the supply, at most {IR_SUM_MAX_PCT:.0f}%")


def check_cells(args, sizes, report):
    lanes = lane_count(args.package)
    lane = len(standard_cells(read_def(args.lane_def), sizes))
    top_sizes = dict(sizes)
    width, height = lane_size(args, sizes)
    top_sizes[args.lane_master] = (width, height, "BLOCK")
    top = len(standard_cells(read_def(args.top_def), top_sizes))
    total = lanes * lane + top
    report.figure("cells as placed", f"lane {lane:,}, top {top:,} of its own, "
                  f"{lanes} x {lane:,} + {top:,} = {total:,} in all, "
                  f"{100 * (total - CELLS_PLANNED) / CELLS_PLANNED:+.1f}% against about {CELLS_PLANNED:,}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", default=LANE_RESULTS / "3_place.def")
    parser.add_argument("--lane-netlist", default=LANE_RESULTS / "1_2_yosys.v",
                        help="the lane's synthesized netlist")
    parser.add_argument("--top-def", default=TOP_RESULTS / "3_place.def")
    parser.add_argument("--lane-signoff", default="build/signoff/sge_lane")
    parser.add_argument("--top-signoff", default="build/signoff/sge_top")
    parser.add_argument("--package", default="rtl/sge_pkg.sv")
    parser.add_argument("--lef", nargs="+", default=DEFAULT_LEFS,
                        help="standard cells and macros; with the lane's LEF its size is taken from it, "
                             "else from the lane's DEF")
    parser.add_argument("--lane-master", default="sge_lane")
    parser.add_argument("--utilization-basis", choices=("synthesized", "scan"), default="scan")
    parser.add_argument("--base-lane-netlist",
                        help="for a later revision in the base outline: the base lane's synthesized netlist")
    args = parser.parse_args()

    report = Report()
    sizes = {}

    def load_sizes():
        sizes.update(read_lef_sizes(args.lef))

    report.run("LEF", load_sizes)
    if sizes:
        print(f"INFO inputs: {args.lane_def}, {args.lane_netlist}, {args.top_def}")
        report.run("lane utilization", lambda: check_utilization(args, sizes, report))
        report.run("SLVT share", lambda: check_slvt(args, sizes, report))
        report.run("channels and aspect", lambda: check_floorplan(args, sizes, report))
        report.run("cells as placed", lambda: check_cells(args, sizes, report))
    report.run("IR sum", lambda: check_ir(args, sizes, report))

    print(f"targets: {report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
