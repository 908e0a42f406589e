#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys

SLICE_UTILIZATION = (0.50, 0.54)
BANK_CHANNEL = 14.0
SLICE_CHANNEL = 10.0
HALO = 1.0
CHAIN_END_REACH = 30.0
LAYERS = {"osd_slice": "M6", "gazipur_osd": "M7"}
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
SIZES = {"fakeram_256x64": (16.72, 42.0), "fakeregfile_64x64": (8.36, 28.0),
         "fakeregfile_128x64": (8.36, 33.6)}


def sections(path):
    """Statements of the DEF sections, each split at its semicolons."""
    found = {}
    header = {}
    current = None
    text = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    current, text = words[0], []
                elif words[0] in ("DIEAREA", "UNITS"):
                    header[words[0]] = words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                found[current] = [" ".join(part.split()) for part in " ".join(text).split(";")
                                  if part.strip().startswith("-")]
                current = None
                continue
            text.append(line)
    return header, found


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        header, found = sections(path)
        self.scale = float(header["UNITS"][3])
        numbers = [float(word) / self.scale for word in header["DIEAREA"] if re.fullmatch(r"-?\d+", word)]
        self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
        self.components = {}
        for statement in found.get("COMPONENTS", []):
            words = statement.split()
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            place = None
            if match:
                place = (float(match.group(2)) / self.scale, float(match.group(3)) / self.scale,
                         match.group(4), match.group(1))
            self.components[unescape(words[1])] = (words[2], place)
        self.pins = {}
        for statement in found.get("PINS", []):
            words = statement.split()
            if "+ SPECIAL" in statement:
                continue
            layer = re.search(r"\+ LAYER (\S+)", statement)
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            place = None
            if match:
                place = (float(match.group(2)) / self.scale, float(match.group(3)) / self.scale)
            self.pins[words[1]] = (layer.group(1) if layer else None, place)
        self.blockages = []
        for statement in found.get("BLOCKAGES", []):
            if "PLACEMENT" in statement:
                values = [float(value) / self.scale for value in re.findall(r"-?\d+", statement)]
                self.blockages.append(tuple(values[:4]))
        self.nets = {}
        self.on_pin = {}
        for statement in found.get("NETS", []):
            name = unescape(statement.split()[1])
            ends = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
            self.nets[name] = ends
            for end in ends:
                self.on_pin[end] = name


class Check:
    def __init__(self):
        self.faults = []

    def expect(self, condition, message):
        print(("  ok    " if condition else "  FAULT ") + message)
        if not condition:
            self.faults.append(message)


def settings(config):
    found = {}
    with open(config) as source:
        for line in source:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                found[match.group(1)] = match.group(2).strip()
    return found


def trace_chain(layout, start_net, end_pin):
    """Follow SI pins from a net to the output port, through buffers, inverters
    and lockup latches."""
    net = start_net
    flops = []
    seen = set()
    while net and net not in seen:
        seen.add(net)
        if ("PIN", end_pin) in layout.nets.get(net, []):
            return flops, True
        found = next_stage(layout, net, set())
        if found is None:
            break
        flop, net = found
        if flop is None:
            return flops, True
        flops.append(flop)
    return flops, False


def next_stage(layout, net, visited, depth=0):
    """The next scan flop after a net, or (None, net) where the port is reached."""
    if depth > 40 or net in visited:
        return None
    visited.add(net)
    ends = layout.nets.get(net, [])
    if depth and ("PIN", layout.end_pin) in ends:
        return None, net
    for inst, pin in ends:
        if inst != "PIN" and pin == "SI" and layout.components.get(inst, ("",))[0].startswith("SDFH"):
            return inst, layout.on_pin.get((inst, "QN"))
    for inst, pin in ends:
        master = layout.components.get(inst, ("",))[0]
        if inst != "PIN" and pin == "D" and master.startswith("DLL"):
            output = layout.on_pin.get((inst, "Q"))
            if output:
                found = next_stage(layout, output, visited, depth + 1)
                if found is not None:
                    return found
        if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", master):
            output = layout.on_pin.get((inst, "Y"))
            if output:
                found = next_stage(layout, output, visited, depth + 1)
                if found is not None:
                    return found
    return None


def check_slice(layout, floorplan, check):
    die = layout.die
    spine_x = die[2]

    # Utilization at the start
    low, high = SLICE_UTILIZATION
    utilization = floorplan["utilization"]
    check.expect(low <= utilization <= high,
                 f"starting utilization {100 * utilization:.1f}% (cells {floorplan['cell_area']} um2 "
                 f"and memories {floorplan['memory_area']} um2 over the core), target 52%")

    # Pins on the spine edge, the clock in the middle
    signal_pins = {name: value for name, value in layout.pins.items()}
    off_edge = [name for name, (layer, place) in signal_pins.items()
                if place is None or abs(place[0] - spine_x) > 0.1]
    check.expect(not off_edge, f"all {len(signal_pins)} signal pins on the spine edge (x = {spine_x})"
                 + (f"; off it: {', '.join(sorted(off_edge)[:5])}" if off_edge else ""))
    middle = (die[1] + die[3]) / 2
    clock = signal_pins.get("clk", (None, None))[1]
    check.expect(clock is not None and abs(clock[1] - middle) < 0.05 * (die[3] - die[1]),
                 f"clock pin at y = {clock[1] if clock else None}, middle of the edge {middle:.1f}")
    high_pins = [name for name, (layer, place) in signal_pins.items() if layer and layer_number(layer) > 6]
    check.expect(not high_pins, "pins on M6 or below")

    # Memories: orientations, facing pairs and their channels
    macros = {name: value for name, value in layout.components.items() if value[0] in SIZES}
    banks = sorted((place[0], place[1], ORIENT.get(place[2], place[2]), name)
                   for name, (master, place) in macros.items() if master == "fakeram_256x64")
    check.expect(len(banks) == 8, f"{len(banks)} banks of fakeram_256x64 placed")
    columns = sorted({(round(x, 2), orient) for x, _, orient, _ in banks})
    check.expect([orient for _, orient in columns] == ["MY", "R0", "MY", "R0"],
                 f"bank columns west to east {[orient for _, orient in columns]}, planned MY R0 MY R0")
    bank_width = SIZES["fakeram_256x64"][0]
    for pair in range(0, len(columns) - 1, 2):
        channel = columns[pair + 1][0] - (columns[pair][0] + bank_width)
        check.expect(channel >= BANK_CHANNEL - 0.01,
                     f"channel of bank pair {pair // 2} is {channel:.2f} um (at least {BANK_CHANNEL})")
    deepest = min(x for x, _, _, _ in banks) if banks else spine_x
    check.expect(spine_x - deepest < 115.0,
                 f"bank block and port strip {spine_x - deepest:.1f} um deep from the spine edge")
    lane = [(place[0], ORIENT.get(place[2], place[2]), name) for name, (master, place) in macros.items()
            if master.startswith("fakeregfile")]
    check.expect(len(lane) == 4 and all(orient == "MY" for _, orient, _ in lane),
                 f"{len(lane)} lane memories, all MY with their pins toward the engines")
    check.expect(all(x < die[0] + 0.25 * (die[2] - die[0]) for x, _, _ in lane),
                 "lane memories at the far edge")

    check_keepouts(layout, macros, check)
    check_chains(layout, [(f"scan_in[{c}]", f"scan_out[{c}]") for c in range(2)], spine_x, check)


def layer_number(layer):
    match = re.match(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


def check_keepouts(layout, macros, check):
    missing = []
    boxes = []
    for name, (master, place) in macros.items():
        width, height = macro_box(layout, master)
        box = (place[0], place[1], place[0] + width, place[1] + height)
        grown = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        covered = any(b[0] <= grown[0] + 1e-3 and b[1] <= grown[1] + 1e-3 and b[2] >= grown[2] - 1e-3
                      and b[3] >= grown[3] - 1e-3 for b in layout.blockages)
        if not covered:
            missing.append(name)
        boxes.append(grown)
    check.expect(not missing, f"keep-out of {HALO} um round each of {len(macros)} macros"
                 + (f"; missing at {', '.join(missing[:3])}" if missing else ""))
    intruders = 0
    for name, (master, place) in layout.components.items():
        if place is None or master in SIZES or master == "osd_slice" or master.startswith("TAPCELL"):
            continue
        if any(box[0] < place[0] < box[2] and box[1] < place[1] < box[3] for box in boxes):
            intruders += 1
    check.expect(intruders == 0, f"{intruders} standard cells inside the keep-outs")


def macro_box(layout, master):
    if master in SIZES:
        return SIZES[master]
    return layout.block_size


def check_chains(layout, chains, spine_x, check):
    """Every scan flop on a chain from its head to its port; with spine_x, chains end near that edge."""
    scan_flops = {name for name, (master, place) in layout.components.items() if master.startswith("SDFH")}
    covered = set()
    for head, tail in chains:
        start = layout.on_pin.get(("PIN", head)) if "/" not in head else \
            layout.on_pin.get(tuple(head.split("/")))
        layout.end_pin = tail
        flops, ended = trace_chain(layout, start, tail)
        covered.update(flops)
        tail_pin = layout.pins.get(tail, (None, None))[1]
        last = layout.components[flops[-1]][1] if flops else None
        if spine_x is not None:
            reach = abs(last[0] - spine_x) if last else None
            near = reach is not None and reach <= CHAIN_END_REACH
            where = f"last one {reach:.1f} um from the spine edge" if last else "no flops"
        else:
            reach = abs(last[0] - tail_pin[0]) + abs(last[1] - tail_pin[1]) if last and tail_pin else None
            near = reach is not None
            where = f"last one {reach:.1f} um from its port" if reach is not None else "no flops"
        check.expect(ended and near and tail_pin is not None,
                     f"chain {head} -> {tail}: {len(flops)} flops, {where}"
                     + ("" if ended else ", does not reach the port"))
    check.expect(covered == scan_flops and scan_flops,
                 f"{len(covered)} of {len(scan_flops)} scan flops on the chains")


def check_top(layout, floorplan, check):
    die = layout.die
    slices = {name: place for name, (master, place) in layout.components.items() if master == "osd_slice"}
    check.expect(sorted(slices) == [f"u_slice_{index}" for index in range(8)],
                 f"{len(slices)} slices u_slice_0..7 placed")
    if len(slices) != 8:
        return
    width, height = floorplan["slice"]
    layout.block_size = (width, height)
    west = [slices[f"u_slice_{index}"] for index in range(4)]
    east = [slices[f"u_slice_{index}"] for index in range(4, 8)]
    check.expect(all(ORIENT[place[2]] == "R0" for place in west), "slices 0-3 in R0")
    check.expect(all(ORIENT[place[2]] == "MY" for place in east), "slices 4-7 mirrored (MY)")
    for column, name in ((west, "west"), (east, "east")):
        xs = {round(place[0], 3) for place in column}
        ys = [place[1] for place in column]
        check.expect(len(xs) == 1, f"{name} column aligned at x = {sorted(xs)}")
        check.expect(all(ys[i] > ys[i + 1] for i in range(3)), f"{name} column runs north to south")
        gaps = [ys[i] - (ys[i + 1] + height) for i in range(3)]
        check.expect(all(0 <= gap <= SLICE_CHANNEL + 1e-3 for gap in gaps),
                     f"{name} channels {', '.join(f'{gap:.2f}' for gap in gaps)} um (at most {SLICE_CHANNEL})")
    spine = (west[0][0] + width, east[0][0])
    check.expect(spine[1] - spine[0] > 20, f"spine from x = {spine[0]:.1f} to {spine[1]:.1f}")
    check_keepouts(layout, {name: ("osd_slice", place) for name, place in slices.items()}, check)

    # Ports: video out at the north, the rest at the south, all within the spine
    north = [name for name in layout.pins if name.startswith("vout_") and not name.startswith("vout_ready")]
    north += [name for name in layout.pins if name.startswith("vout_ready")]
    wrong = []
    for name, (layer, place) in layout.pins.items():
        if place is None:
            wrong.append(name)
            continue
        edge_y = die[3] if name in north else die[1]
        if abs(place[1] - edge_y) > 0.1 or not spine[0] <= place[0] <= spine[1]:
            wrong.append(name)
    check.expect(not wrong, f"{len(layout.pins)} ports on their edge within the spine"
                 + (f"; misplaced: {', '.join(sorted(wrong)[:5])}" if wrong else ""))
    chains = [(f"u_slice_{index // 2}/scan_out[{index % 2}]", f"scan_out[{index}]") for index in range(16)]
    check_chains(layout, chains, None, check)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LAYERS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of floorplan.py")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    with open(args.floorplan) as source:
        floorplan = json.load(source)
    check = Check()
    print(f"{args.level}: {args.def_file}")

    flow = settings(args.config)
    top_layer = LAYERS[args.level]
    check.expect(flow.get("MAX_ROUTING_LAYER") == top_layer and flow.get("MIN_ROUTING_LAYER") == "M2",
                 f"routing layers M1 (cell pins) and {flow.get('MIN_ROUTING_LAYER')}-"
                 f"{flow.get('MAX_ROUTING_LAYER')}, planned M1-{top_layer}")
    if args.level == "osd_slice":
        check_slice(layout, floorplan, check)
    else:
        check_top(layout, floorplan, check)

    if check.faults:
        print(f"{args.level}: {len(check.faults)} faults")
        sys.exit(1)
    print(f"{args.level}: floorplan and scan targets met")


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        # A check that cannot read its inputs fails apart from the faults it finds.
        print(f"check_floorplan: cannot run: {error!r}")
        sys.exit(2)
