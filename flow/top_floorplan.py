#!/usr/bin/env python3
"""Top outline from the lane count, the lane's abstract and the spine's wire count."""

import argparse
import math
import sys

# Channel, spine and edge margin are the ones the lane's outline was sized for.
from floorplan import CHANNEL, MARGIN_X, MARGIN_Y, SPINE, STEP_X, STEP_Y, TOP_EDGE, lane_count, snap_up

# Spine wires at the busiest point: segment bus 264, gather link 581, ranges 70,
# and the status, credit and reset wires, as the plan's floorplan section counts them
SPINE_WIRES = 980
TRACK_SHARE = 0.6


def macro_size(lef, name):
    inside = False
    for line in open(lef):
        words = line.split()
        if words[:2] == ["MACRO", name]:
            inside = True
        elif inside and words and words[0] == "SIZE":
            return float(words[1]), float(words[3])
    sys.exit(f"{lef}: no SIZE for {name}")


def layer_pitch(lef, layer):
    inside = False
    for line in open(lef):
        words = line.split()
        if words[:2] == ["LAYER", layer]:
            inside = True
        elif inside and words and words[0] == "PITCH":
            return float(words[1])
        elif inside and words[:1] == ["END"]:
            break
    sys.exit(f"{lef}: no PITCH for {layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lanes = lane_count(args.package)
    columns = math.ceil(lanes / 2)
    lane_width, lane_height = macro_size(args.lane_lef, "sge_lane")

    # Spine capacity
    # The east-west wires run on M4 and M6 at TRACK_SHARE of their tracks. The
    # spine is kept wider than that, for the hop registers and the grid's vias.
    tracks_per_um = 1 / layer_pitch(args.tech_lef, "M4") + 1 / layer_pitch(args.tech_lef, "M6")
    least_spine = SPINE_WIRES / (TRACK_SHARE * tracks_per_um)
    if SPINE < least_spine:
        sys.exit(f"spine of {SPINE} um holds fewer than {SPINE_WIRES} wires; it needs {least_spine:.1f} um")

    die_width = snap_up(columns * (lane_width + CHANNEL), STEP_X)
    die_height = snap_up(2 * lane_height + SPINE + TOP_EDGE, STEP_Y)
    channel = die_width / columns - lane_width
    core = (MARGIN_X, MARGIN_Y, die_width - MARGIN_X, die_height - MARGIN_Y)

    with open(args.output, "w") as out:
        out.write(f"# {lanes} lanes of {lane_width:.3f} x {lane_height:.3f} um in {columns} columns, "
                  f"channels {channel:.2f} um\n")
        out.write(f"# spine {SPINE:.1f} um, at least {least_spine:.1f} um for {SPINE_WIRES} wires\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")
        out.write(f"export TOP_CHANNEL = {CHANNEL}\n")
        out.write(f"export TOP_SPINE = {SPINE}\n")
        out.write(f"export TOP_EDGE = {TOP_EDGE}\n")
    print(f"top {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.2f}:1), "
          f"channels {channel:.2f} um, spine {SPINE:.1f} um (at least {least_spine:.1f})")


if __name__ == "__main__":
    main()
