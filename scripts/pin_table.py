#!/usr/bin/env python3
"""Pin table of a block by port, edge and layer, from its DEF and LEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


class PinError(Exception):
    pass


def def_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise PinError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        head = re.match(r"(\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)", entry)
        if not head:
            raise PinError(f"{path}: cannot read pin '{entry.split(chr(10))[0][:80]}'")
        name, direction, use = head.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise PinError(f"{path}: pin {name} is not placed")
        x, y = int(place.group(1)), int(place.group(2))
        if place.group(3) != "N":
            raise PinError(f"{path}: pin {name} has orientation {place.group(3)}, only N is read")
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, (x + int(x0)) / scale, (y + int(y0)) / scale,
                           (x + int(x1)) / scale, (y + int(y1)) / scale))
        if not shapes:
            raise PinError(f"{path}: pin {name} has no shape")
        declared = len(re.findall(r"\+ LAYER ", entry))
        if declared != len(shapes):
            raise PinError(f"{path}: pin {name}: read {len(shapes)} of {declared} shapes")
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise PinError(f"{path}: read {len(pins)} pins of {section.group(1)}")
    return die, pins


def lef_pins(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not body:
        raise PinError(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1), re.M)
    if not size:
        raise PinError(f"{path}: {macro} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise PinError(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, *(float(value) for value in words[1:5])))
        if not direction or not shapes:
            raise PinError(f"{path}: pin {name} has no DIRECTION or no shape")
        pins[name] = {"direction": direction.group(1), "shapes": shapes}
    declared = len(re.findall(r"^  PIN ", body.group(1), re.M))
    if declared != len(pins):
        raise PinError(f"{path}: read {len(pins)} of {declared} pins")
    return (float(size.group(1)), float(size.group(2))), pins


def compare(def_die, defs, lef_size, lefs):
    problems = []
    width, height = def_die[2] - def_die[0], def_die[3] - def_die[1]
    if abs(width - lef_size[0]) > 1e-3 or abs(height - lef_size[1]) > 1e-3:
        problems.append(f"die {width:g} x {height:g} in the DEF, {lef_size[0]:g} x {lef_size[1]:g} in the LEF")
    for name in sorted(set(defs) ^ set(lefs)):
        problems.append(f"pin {name} only in the {'DEF' if name in defs else 'LEF'}")
    for name in sorted(set(defs) & set(lefs)):
        if defs[name]["direction"] != lefs[name]["direction"]:
            problems.append(f"pin {name}: direction {defs[name]['direction']} against {lefs[name]['direction']}")
        ours = sorted(defs[name]["shapes"])
        theirs = sorted(lefs[name]["shapes"])
        if len(ours) != len(theirs) or any(
                a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1:], b[1:])) > 1e-3
                for a, b in zip(ours, theirs)):
            problems.append(f"pin {name}: shapes differ between the DEF and the LEF")
    return problems


def edge_of(die, shape):
    _, x0, y0, x1, y1 = shape
    distances = {"south": y0 - die[1], "north": die[3] - y1, "west": x0 - die[0], "east": die[2] - x1}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1e-3 else "inside"


def port_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(die, pins):
    ports = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise PinError(f"pin {name} has {len(pin['shapes'])} shapes, one expected")
        port, _ = port_of(name)
        ports[port].append(pin)
    rows = []
    for port, bits in ports.items():
        edges = sorted({edge_of(die, bit["shapes"][0]) for bit in bits})
        if edges == ["inside"]:
            raise PinError(f"port {port} does not touch the die's edge")
        layers = defaultdict(int)
        for bit in bits:
            layers[bit["shapes"][0][0]] += 1
        xs = [(shape[1] + shape[3]) / 2 for bit in bits for shape in bit["shapes"]]
        directions = sorted({bit["direction"] for bit in bits})
        rows.append((port, "/".join(d.lower() for d in directions), len(bits), ", ".join(edges),
                     dict(layers), min(xs), max(xs)))
    order = {"south": 0, "north": 1, "west": 2, "east": 3}
    rows.sort(key=lambda row: (order.get(row[3].split(",")[0], 4), row[0]))
    return rows


def supply_rows(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if len(layers) != 1:
            raise PinError(f"supply pin {name} lies on {', '.join(layers)}, one layer expected")
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        rows.append((name, layers[0], len(pin["shapes"]), widths, steps, centres[0], centres[-1]))
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        die, pins = def_pins(args.def_path)
        size, lefs = lef_pins(args.lef, args.macro)
        problems = compare(die, pins, size, lefs)
        if problems:
            for problem in problems[:20]:
                print(f"pin_table: {problem}", file=sys.stderr)
            raise PinError(f"{len(problems)} differences between {args.def_path} and {args.lef}")
        signals = signal_rows(die, pins)
        supplies = supply_rows(pins)
    except PinError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    layers = sorted({layer for row in signals for layer in row[4]}, key=lambda name: int(name[1:]))
    header = ["Port", "Dir", "Bits", "Edge"] + [f"on {layer}" for layer in layers] + ["x (um)"]
    rows = []
    for port, direction, bits, edge, counts, low, high in signals:
        span = f"{low:.3f}" if bits == 1 else f"{low:.3f} to {high:.3f}"
        rows.append([f"``{port}``", direction, bits, edge] + [counts.get(layer, 0) for layer in layers] + [span])
    lines = table(header, rows)

    lines.append("")
    header = ["Supply", "Layer", "Straps", "Width (um)", "Pitch (um)", "x (um)"]
    rows = []
    for name, layer, count, widths, steps, first, last in supplies:
        rows.append([f"``{name}``", layer, count, ", ".join(f"{w:g}" for w in widths),
                     ", ".join(f"{s:g}" for s in steps), f"{first:.3f} to {last:.3f}"])
    lines += table(header, rows)

    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)
    total = sum(row[2] for row in signals)
    print(f"pin_table: {total} signal pins in {len(signals)} ports, {len(supplies)} supplies", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
