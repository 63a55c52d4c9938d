#!/usr/bin/env python3
"""Lane outline from the lane count and the standard-cell area of the base netlist with its scan flops."""

import argparse
import math
import re
import sys

# Standard-cell area over core area less macro area, at RTL freeze
UTILIZATION = 0.51
UTILIZATION_TOLERANCE = 0.005

# The top holds two rows of ceil(N/2) lanes with a channel beside each lane, a
# spine between the rows and a margin at the north and south edges.
TOP_ASPECT = 2.0
CHANNEL = 10.0
SPINE = 50.0
TOP_EDGE = 5.0

# Core inside the die, and the grid the die snaps to. The width steps by the
# site and the M5 pitch together, the height by the row and the M4 pitch, so
# the lane's tracks line up with the top's wherever a lane is placed.
MARGIN_X = 0.864
MARGIN_Y = 1.08
STEP_X = 0.432
STEP_Y = 2.16


def lane_count(package):
    text = open(package).read()
    match = re.search(r"localparam\s+int\s+N_LANES\s*=\s*(\d+)\s*;", text)
    if not match:
        sys.exit(f"{package}: N_LANES not found")
    return int(match.group(1))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                area = 0.0
                block = False
            elif words[0] == "CLASS" and name:
                block = words[1] == "BLOCK"
            elif words[0] == "SIZE" and name:
                area = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                sizes[name] = (area, block)
                name = None
    return sizes


def netlist_areas(netlist, sizes):
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in open(netlist):
        match = instance.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master = match.group(1)
        # The base netlist is counted with its scan flops, which are swapped in after the floorplan
        scan = re.match(r"DFFHQNx(\d+)_ASAP7_75t_(\w+)$", master)
        if scan:
            master = f"SDFHx{scan.group(1)}_ASAP7_75t_{scan.group(2)}"
        if master not in sizes:
            unknown.add(master)
            continue
        area, block = sizes[master]
        if block:
            macro_area += area
        else:
            cell_area += area
    if unknown:
        sys.exit(f"{netlist}: no LEF size for {' '.join(sorted(unknown))}")
    return cell_area, macro_area


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def outline(lanes, cell_area, macro_area):
    core_area = macro_area + cell_area / UTILIZATION
    columns = math.ceil(lanes / 2)

    # The top's width is columns * (die width + channel), its height twice the
    # die height plus spine and edges. Holding it at TOP_ASPECT gives the core
    # width as a line in the core height, w = slope * h + offset.
    slope = 2 * TOP_ASPECT / columns
    offset = (TOP_ASPECT * (4 * MARGIN_Y + SPINE + TOP_EDGE) - columns * CHANNEL) / columns \
        - 2 * MARGIN_X
    height = (-offset + math.sqrt(offset ** 2 + 4 * slope * core_area)) / (2 * slope)

    # The height takes the next whole row pitch, and the width is solved again
    # for that height, so the rounding costs at most half a width step.
    die_height = snap_up(height + 2 * MARGIN_Y, STEP_Y)
    width = core_area / (die_height - 2 * MARGIN_Y)
    die_width = round(round((width + 2 * MARGIN_X) / STEP_X, 6)) * STEP_X
    return columns, die_width, die_height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lanes = lane_count(args.package)
    cell_area, macro_area = netlist_areas(args.netlist, lef_sizes(args.lef))
    columns, die_width, die_height = outline(lanes, cell_area, macro_area)

    core = (MARGIN_X, MARGIN_Y, die_width - MARGIN_X, die_height - MARGIN_Y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / (core_area - macro_area)
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        sys.exit(f"utilization {100 * utilization:.2f}% is off {100 * UTILIZATION:.0f}% "
                 f"by more than {100 * UTILIZATION_TOLERANCE:.1f} points")
    top_width = columns * (die_width + CHANNEL)
    top_height = 2 * die_height + SPINE + TOP_EDGE

    with open(args.output, "w") as out:
        out.write(f"# {lanes} lanes, {cell_area:.1f} um2 of standard cells, {macro_area:.1f} um2 of macros\n")
        out.write(f"# utilization {100 * utilization:.1f}%, top about {top_width:.0f} x {top_height:.0f} um\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")
    print(f"lane {die_width:.3f} x {die_height:.3f} um, utilization {100 * utilization:.1f}%, "
          f"top {top_width:.0f} x {top_height:.0f} um")


if __name__ == "__main__":
    main()
