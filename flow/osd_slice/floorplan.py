#!/usr/bin/env python3
"""Slice floorplan: outline from the synthesized area, places of macros and keep-outs."""

import argparse
import json
import math
import os

SITE_X = 0.054
ROW_Y = 0.27
MARGIN = 1.08
# Die sizes on these steps keep every layer's tracks and the rows of a slice
# in step with those of the top, wherever the top places it.
DIE_STEP_X = 1.728
DIE_STEP_Y = 4.32

TARGET_UTILIZATION = 0.52
# Four slices and three channels fill the top's height of about 500 um.
DIE_HEIGHT = 27 * DIE_STEP_Y

BANK = (16.72, 42.0)
EDGES = (8.36, 28.0)
ACCUMULATOR = (8.36, 33.6)
MEMORY_AREA = 8 * BANK[0] * BANK[1] + 2 * EDGES[0] * EDGES[1] + 2 * ACCUMULATOR[0] * ACCUMULATOR[1]

PORT_STRIP = 10.8
BANK_CHANNEL = 14.04
BANK_GAP = 2.16
# Stacked banks stand two M4 pitches apart. Their M4 obstructions count as
# wide metal, which asks 72 nm to any other shape: abutted, the upper bank's
# first pin (48 nm above its edge) broke it, and one pitch apart the two
# obstructions did.
BANK_STACK_GAP = 0.096
LANE_CHANNEL = 14.04
HALO = 1.08


def snap(value, step):
    return round(round(value / step) * step, 4)


def floor_to(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def standard_cell_area(cells_report):
    area = 0.0
    with open(cells_report) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 3 and "_ASAP7_" in fields[2]:
                try:
                    area += float(fields[1])
                except ValueError:
                    pass
    return area


def plan(cell_area):
    core_area = (cell_area + MEMORY_AREA) / TARGET_UTILIZATION
    die_h = round(DIE_HEIGHT, 4)
    width = core_area / (die_h - 2 * MARGIN)
    die_w = round(math.ceil((width + 2 * MARGIN) / DIE_STEP_X - 1e-9) * DIE_STEP_X, 4)
    core = (MARGIN, MARGIN, round(die_w - MARGIN, 4), round(die_h - MARGIN, 4))
    core_w = core[2] - core[0]
    core_h = core[3] - core[1]

    # Bank block at the spine edge: two facing pairs, pins into the channels
    banks = []
    bank_pitch = BANK[1] + BANK_STACK_GAP
    bank_y = round(core[1] + floor_to((core_h - BANK[1] - bank_pitch) / 2, ROW_Y), 4)
    right = core[2] - PORT_STRIP
    columns = []
    for pair in range(2):
        east_column = right - BANK[0]
        west_column = east_column - BANK_CHANNEL - BANK[0]
        columns.append((snap(east_column, SITE_X), "R0"))
        columns.append((snap(west_column, SITE_X), "MY"))
        right = west_column - BANK_GAP
    for x, orient in columns:
        for row in range(2):
            banks.append([x, round(bank_y + row * bank_pitch, 4), orient])
    bank_block = (columns[-1][0], core[2] - PORT_STRIP)

    # Lane memories at the far edge, pins toward the engines
    lane_y = round(core[1] + floor_to((core_h - EDGES[1] - ACCUMULATOR[1]) / 2, ROW_Y), 4)
    lane_x = [core[0], snap(core[0] + EDGES[0] + LANE_CHANNEL, SITE_X)]
    accumulators = [[x, lane_y, "MY"] for x in lane_x]
    edges = [[x, round(lane_y + ACCUMULATOR[1], 4), "MY"] for x in lane_x]

    # Keep-outs: the gap between the backs of the two pairs holds no rows
    blockages = []
    for index in (1,):
        west_of_gap = columns[index][0]
        east_of_next = columns[index + 1][0] + BANK[0]
        blockages.append([round(east_of_next, 4), round(bank_y, 4), round(west_of_gap, 4),
                          round(bank_y + BANK[1] + bank_pitch, 4)])

    utilization = (cell_area + MEMORY_AREA) / (core_w * core_h)
    return {
        "die": [0.0, 0.0, die_w, die_h],
        "core": list(core),
        "cell_area": round(cell_area, 3),
        "memory_area": round(MEMORY_AREA, 3),
        "utilization": round(utilization, 4),
        "banks": banks,
        "accumulators": accumulators,
        "edges": edges,
        "blockages": blockages,
        "halo": HALO,
        "bank_channel": BANK_CHANNEL,
        "bank_block": [round(bank_block[0], 4), round(bank_block[1], 4)],
        "port_strip": PORT_STRIP,
        "clock_gates": [round(core[2] - 2 * MARGIN, 4), round(core[1] + core_h / 2, 4)],
    }


def tcl_list(items):
    return "{" + " ".join(tcl_list(item) if isinstance(item, list) else str(item) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell usage report of synthesis")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, .tcl and .json")
    args = parser.parse_args()

    floorplan = plan(standard_cell_area(args.cells))
    os.makedirs(args.out, exist_ok=True)
    die, core = floorplan["die"], floorplan["core"]
    write_if_changed(os.path.join(args.out, "floorplan.mk"),
                     f"export DIE_AREA = {' '.join(map(str, die))}\n"
                     f"export CORE_AREA = {' '.join(map(str, core))}\n")
    lines = [f"set floorplan({key}) {tcl_list(value) if isinstance(value, list) else value}"
             for key, value in floorplan.items()]
    write_if_changed(os.path.join(args.out, "floorplan.tcl"), "\n".join(lines) + "\n")
    write_if_changed(os.path.join(args.out, "floorplan.json"), json.dumps(floorplan, indent=1) + "\n")
    print(f"slice die {die[2]} x {die[3]} um, standard cells {floorplan['cell_area']} um2, "
          f"utilization {100 * floorplan['utilization']:.1f}%")


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path, "w") as new:
        new.write(text)


if __name__ == "__main__":
    main()
