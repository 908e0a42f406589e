#!/usr/bin/env python3
"""Top floorplan: two columns of four slices and the spine between them."""

import argparse
import json
import math
import os
import re

SITE_X = 0.054
ROW_Y = 0.27
CORE_MARGIN = 1.08
# Slice origins on these steps keep the slices' tracks and rows on the top's.
STEP_X = 1.728
STEP_Y = 4.32

EDGE_X = 3.456
EDGE_Y = 4.32
SLICE_CHANNEL = 8.64
# The busiest cut of the spine, just south of the centre, is crossed by some
# 1,230 vertical wires; 67.4 um gives them half of the M5 and M7 tracks.
SPINE_LEAST = 67.39
SPINE_UTILIZATION = 0.45
# Scan flops, repairs and taps grow the spine's cells by about this much.
GROWTH = 1.3
HALO = 1.08


def slice_size(lef):
    with open(lef) as source:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", source.read())
    return float(match.group(1)), float(match.group(2))


def cell_area(cells_report):
    area = 0.0
    with open(cells_report) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 3 and "_ASAP7_" in fields[2]:
                area += float(fields[1])
    return area


def plan(slice_w, slice_h, area):
    height = 4 * slice_h + 3 * SLICE_CHANNEL + 2 * EDGE_Y
    die_h = round(math.ceil(height / STEP_Y) * STEP_Y, 4)
    edge_y = (die_h - 4 * slice_h - 3 * SLICE_CHANNEL) / 2
    spine = max(SPINE_LEAST, GROWTH * area / SPINE_UTILIZATION / die_h)
    die_w = round(math.ceil((2 * (EDGE_X + slice_w) + spine) / STEP_X - 1e-9) * STEP_X, 4)

    # West column in R0 from north to south, east column mirrored
    east_x = round(die_w - EDGE_X - slice_w, 4)
    slices = []
    for column, x, orient in ((0, EDGE_X, "R0"), (1, east_x, "MY")):
        for row in range(4):
            y = edge_y + (3 - row) * (slice_h + SLICE_CHANNEL)
            slices.append([round(x, 4), round(math.floor(y / STEP_Y + 1e-9) * STEP_Y, 4), orient])
    spine_box = [round(EDGE_X + slice_w, 4), round(east_x, 4)]
    return {
        "die": [0.0, 0.0, die_w, die_h],
        "core": [CORE_MARGIN, CORE_MARGIN, round(die_w - CORE_MARGIN, 4), round(die_h - CORE_MARGIN, 4)],
        "slice": [slice_w, slice_h],
        "slices": slices,
        "spine": spine_box,
        "cell_area": round(area, 3),
        "halo": HALO,
        "channel": SLICE_CHANNEL,
    }


def tcl_list(items):
    return "{" + " ".join(tcl_list(item) if isinstance(item, list) else str(item) for item in items) + "}"


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path, "w") as new:
        new.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--cells", required=True, help="cell usage report of the top's synthesis")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    floorplan = plan(*slice_size(args.slice_lef), cell_area(args.cells))
    os.makedirs(args.out, exist_ok=True)
    die, core = floorplan["die"], floorplan["core"]
    write_if_changed(os.path.join(args.out, "floorplan.mk"),
                     f"export DIE_AREA = {' '.join(map(str, die))}\n"
                     f"export CORE_AREA = {' '.join(map(str, core))}\n")
    lines = [f"set floorplan({key}) {tcl_list(value) if isinstance(value, list) else value}"
             for key, value in floorplan.items()]
    write_if_changed(os.path.join(args.out, "floorplan.tcl"), "\n".join(lines) + "\n")
    write_if_changed(os.path.join(args.out, "floorplan.json"), json.dumps(floorplan, indent=1) + "\n")
    print(f"top die {die[2]} x {die[3]} um, spine {floorplan['spine'][1] - floorplan['spine'][0]:.1f} um wide, "
          f"spine cells {floorplan['cell_area']} um2")


if __name__ == "__main__":
    main()
