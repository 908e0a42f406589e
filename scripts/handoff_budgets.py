#!/usr/bin/env python3
"""The slice's port budgets against what the assembled top leaves them in flat timing."""

import argparse
import re
import sys
from pathlib import Path

# Interfaces of osd_slice, as its SDC groups them, and the ports of each
INTERFACES = [
    ("segment input", ["seg_valid", "seg_data", "seg_last", "seg_box", "seg_ready"]),
    ("lane writes", ["wr_valid", "wr_addr", "wr_data", "wr_ready"]),
    ("bank writes", ["bank_wr_valid", "bank_wr_addr", "bank_wr_data", "bank_wr_ready"]),
    ("reads", ["bank_rd_valid", "bank_rd_addr", "rd_valid", "rd_data"]),
    ("lane status", ["lane_busy", "lane_overflow"]),
    ("reset", ["rst_n"]),
    ("scan", ["scan_en", "scan_in", "scan_out"]),
]
CLOCK_PORTS = {"clk"}
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)\[get_ports \{(\S+?)\}\]\s*$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_PLACED = re.compile(r"\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class BudgetError(Exception):
    pass


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def read_budgets(path):
    """Largest max delay and the min delays of each port, by port name without its bit."""
    if not Path(path).exists():
        raise BudgetError(f"{path} is missing")
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    budgets = {}
    for line in text.splitlines():
        match = DELAY.match(line)
        if not match:
            continue
        direction, value, options, port = match.groups()
        side = "max" if "-max" in options.split() else "min" if "-min" in options.split() else "both"
        entry = budgets.setdefault(base(port), {"direction": direction, "max": set(), "min": set()})
        for key in (("max", "min") if side == "both" else (side,)):
            entry[key].add(float(value))
    if not budgets:
        raise BudgetError(f"{path} sets no port delay")
    return budgets


def read_interfaces(path):
    """Worst path through each port of each slice: {(check, slice, port): (slack, start, end)}."""
    if not Path(path).exists():
        raise BudgetError(f"{path} is missing; the flat timing run must write it")
    paths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 7 or fields[0] not in ("setup", "hold"):
            raise BudgetError(f"{path}:{number} unread line '{line[:80]}'")
        check, block, port, _, slack, start, end = fields
        paths[(check, block, port)] = (None if slack == "none" else float(slack), start, end)
    return paths


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, slice_cell):
    """Places of the top's components and ports, and of the slice instances, in um."""
    if not Path(path).exists():
        raise BudgetError(f"{path} is missing")
    scale = None
    places, ports, slices = {}, {}, {}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in ("NETS", "SPECIALNETS"):
                break
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, cell, x, y, orientation = match.groups()
                    name = def_name(name)
                    places[name] = (int(x) / scale, int(y) / scale)
                    if cell == slice_cell:
                        slices[name] = (int(x) / scale, int(y) / scale, orientation)
            elif section == "PINS":
                if words[0] == "-":
                    pin = def_name(words[1])
                match = PIN_PLACED.search(line)
                if match and pin:
                    ports[pin] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
    if scale is None or not slices:
        raise BudgetError(f"{path} has no units or no {slice_cell} instance")
    return places, ports, slices


def read_lef_pins(path, cell):
    """Centre of each signal pin's first shape, and the macro's size, in um."""
    if not Path(path).exists():
        raise BudgetError(f"{path} is missing")
    size = None
    pins = {}
    pin = None
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", cell]:
            inside = True
        elif not inside:
            continue
        elif words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pin = None
        elif words[:1] == ["RECT"] and pin and pin not in pins:
            x0, y0, x1, y1 = map(float, words[1:5])
            pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
        elif words[:2] == ["END", cell]:
            break
    if size is None or not pins:
        raise BudgetError(f"{path} has no macro {cell} with pins")
    return size, pins


def place_pin(local, size, origin):
    """A pin of a placed instance: DEF orientations N and FN (mirrored about the y axis), S and FS."""
    x, y = local
    width, height = size
    left, bottom, orientation = origin
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("S", "FS"):
        y = height - y
    if orientation not in ("N", "FN", "S", "FS"):
        raise BudgetError(f"slice orientation {orientation} is not handled")
    return left + x, bottom + y


def top_point(name):
    """The instance (or port) of the top at a path's start or end."""
    return name.rsplit("/", 1)[0] if "/" in name else name


def register(name):
    instance = top_point(name)
    return re.sub(r"(\[\d+\])*(\$\S*)?$", "", instance)


def span(values):
    values = sorted(values)
    if not values:
        return "-"
    return f"{values[0]:.1f}" if values[0] == values[-1] else f"{values[0]:.1f} to {values[-1]:.1f}"


def slack_text(entries):
    """Worst slack of a set of (slack, corner, slice) entries."""
    timed = [entry for entry in entries if entry[0] is not None]
    if not timed:
        return "not timed", None
    worst = min(timed)
    return f"{worst[0]:.1f} ({worst[1]}, {worst[2]})", worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", nargs=2, required=True, metavar=("FUNC", "SHIFT"), help="the slice's SDC of each mode")
    parser.add_argument("--flat", required=True, help="work folder of the flat timing run")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-cell", default="osd_slice")
    parser.add_argument("--out", required=True, help="text report; the RST table goes beside it")
    args = parser.parse_args()

    try:
        budgets = {mode: read_budgets(path) for mode, path in zip(MODES, args.sdc)}
        flat = {(mode, corner): read_interfaces(Path(args.flat) / f"{mode}_{corner}" / "interfaces.txt")
                for mode in MODES for corner in CORNERS}
        places, ports, slices = read_def(args.def_file, args.slice_cell)
        size, pins = read_lef_pins(args.slice_lef, args.slice_cell)

        grouped = {port for _, members in INTERFACES for port in members}
        seen = {base(pin) for pin in pins} - CLOCK_PORTS
        if seen - grouped:
            raise BudgetError("slice ports in no interface: " + ", ".join(sorted(seen - grouped)))
        if grouped - seen:
            raise BudgetError("interface ports that the slice lacks: " + ", ".join(sorted(grouped - seen)))
        for mode in MODES:
            unbudgeted = grouped - set(budgets[mode])
            if unbudgeted:
                raise BudgetError(f"no {mode} budget for " + ", ".join(sorted(unbudgeted)))

        rows = []
        detail = []
        for interface, members in INTERFACES:
            for direction in ("input", "output"):
                names = [port for port in members if budgets["func"][port]["direction"] == direction]
                if not names:
                    continue
                row = {"interface": interface, "direction": "in" if direction == "input" else "out",
                       "ports": names, "budget": {}, "slack": {}, "registers": set(), "distance": []}
                for mode in MODES:
                    row["budget"][mode] = span(value for port in names for value in budgets[mode][port]["max"])
                    minimum = span(value for port in names for value in budgets[mode][port]["min"])
                    if minimum != "0.0":
                        row["budget"][mode] += f" (min {minimum})"
                for mode in MODES:
                    for check in ("setup", "hold"):
                        entries = []
                        for corner in CORNERS:
                            for block in sorted(slices):
                                for port in names:
                                    key = (check, block, port)
                                    if key not in flat[(mode, corner)]:
                                        raise BudgetError(f"no {check} line for {block}/{port} in {mode}_{corner}")
                                    slack, start, end = flat[(mode, corner)][key]
                                    entries.append((slack, corner, block, port, start, end))
                        row["slack"][(mode, check)], worst = slack_text(entries)
                        if worst:
                            detail.append(f"{interface:<14} {row['direction']:<4} {mode:<6} {check:<6} "
                                          f"{worst[0]:>8.1f} {worst[1]:<5} {worst[4]} -> {worst[5]}")

                # The top's side of every worst path: its register, and how far it stands from the slice pin
                for (mode, corner), paths in flat.items():
                    for (check, block, port), (slack, start, end) in paths.items():
                        if port not in names or slack is None:
                            continue
                        outside = start if direction == "input" else end
                        if outside.startswith(block + "/"):
                            continue
                        point = top_point(outside)
                        where = places.get(point) or ports.get(point)
                        if where is None:
                            raise BudgetError(f"{point} is not in the top's DEF")
                        row["registers"].add(f"port {point}" if point in ports else register(outside))
                        pin_name = next(pin for pin in pins if base(pin) == port)
                        x, y = place_pin(pins[pin_name], size, slices[block])
                        row["distance"].append(abs(x - where[0]) + abs(y - where[1]))
                rows.append(row)
    except BudgetError as error:
        print(f"handoff_budgets: {error}")
        print("handoff_budgets FAIL")
        return 1

    # Text report
    lines = ["Slice interfaces: budgets (max delay outside the slice, from the mean clock arrival, ps), the top's",
             "registers on the worst paths, their distance from the slice pin (Manhattan, um), and the worst flat slack",
             "(ps; setup and hold over SS and FF and all eight slices, with the corner and slice).", ""]
    for row in rows:
        distance = f"{min(row['distance']):.0f} to {max(row['distance']):.0f}" if row["distance"] else "-"
        lines += [f"{row['interface']} ({row['direction']}): {', '.join(row['ports'])}",
                  f"  budget func {row['budget']['func']}, shift {row['budget']['shift']}",
                  f"  top: {', '.join(sorted(row['registers'])) or '-'}; distance {distance}"]
        for mode in MODES:
            lines.append(f"  {mode}: setup {row['slack'][(mode, 'setup')]}, hold {row['slack'][(mode, 'hold')]}")
    lines += ["", "Worst path of each interface, mode and check:"] + detail
    lines += ["", f"sources: {args.sdc[0]}, {args.sdc[1]}, {args.flat}/MODE_CORNER/interfaces.txt, {args.def_file}, "
              f"{args.slice_lef}", "handoff_budgets PASS"]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")

    # The table of the integration notes
    table = [".. list-table::", "   :header-rows: 1", "",
             "   * - Interface", "     - Ports", "     - Budget func, shift (ps)",
             "     - Top's registers", "     - Distance (um)",
             "     - Flat slack func, setup and hold (ps)", "     - Flat slack shift, setup and hold (ps)"]
    for row in rows:
        modules = sorted({f"port {base(name[5:])}" if name.startswith("port ") else name.rsplit(".", 1)[0]
                          for name in row["registers"]})
        shown = ", ".join(f"``{name}``" for name in modules[:3])
        if len(modules) > 3:
            shown += f" and {len(modules) - 3} more"
        distance = f"{min(row['distance']):.0f} to {max(row['distance']):.0f}" if row["distance"] else "-"

        def slack(mode):
            values = [row["slack"][(mode, check)].split(" (")[0] for check in ("setup", "hold")]
            return "not timed" if values == ["not timed"] * 2 else ", ".join(values)

        table += [f"   * - {row['interface']}, {row['direction']}",
                  "     - " + ", ".join(f"``{port}``" for port in row["ports"]),
                  f"     - {row['budget']['func']}, {row['budget']['shift']}",
                  f"     - {shown or '-'}",
                  f"     - {distance}", f"     - {slack('func')}", f"     - {slack('shift')}"]
    out.with_suffix(".rst").write_text("\n".join(table) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
