#!/usr/bin/env python3
"""Clock insertion delay and skew of osd_slice, gazipur_osd and both flat."""

import argparse
import bisect
import collections
import hashlib
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_report.tcl"
NUMBER = r"-?\d+(?:\.\d+)?"

# Slice ports by interface (gazipur-osd interface, section Slice ports)
INTERFACES = {
    "segments": ["seg_valid", "seg_data", "seg_last", "seg_box", "seg_ready"],
    "lane writes": ["wr_valid", "wr_addr", "wr_data", "wr_ready"],
    "bank writes": ["bank_wr_valid", "bank_wr_addr", "bank_wr_data", "bank_wr_ready"],
    "reads": ["bank_rd_valid", "bank_rd_addr", "rd_valid", "rd_data"],
    "lane status": ["lane_busy", "lane_overflow"],
    "reset": ["rst_n"],
    "scan": ["scan_in", "scan_out"],
}
# The clock, and scan_en, which comes straight from the top's port and is held
# in both modes, belong to no interface.
SKIPPED_PORTS = ["clk", "scan_en"]
INTERFACE_OF = {port: name for name, ports in INTERFACES.items() for port in ports}

SUMMARY_LINES = {
    "view": r"slice|top|flat",
    "mode": r"\w+",
    "corner": r"\w+",
    "link": r"ok|failed",
    "blocks": r"none|\S+(?: \S+)*",
    "spef": r"read|missing",
    "blocks_without_spef": r"none|\S+(?: \S+)*",
    "clock": rf"\S+ {NUMBER}(?: \S+)+",
    "unannotated_drivers": r"\d+",
    "partially_annotated_drivers": r"\d+",
    "unloaded_drivers": r"\d+",
    "other_clock_loads": r"\d+",
    "unreached_clock_pins": r"\d+",
    "complete": r"",
}
REQUIRED = set(SUMMARY_LINES) - {"blocks_without_spef", "clock"}
TREE_KINDS = {"buffer", "inverter", "gate"}
SINK_KINDS = {"register", "latch", "macro", "block", "port", "other"}


class ReportError(Exception):
    pass


# Session outputs ---------------------------------------------------------------

def read_summary(path):
    if not path.exists():
        raise ReportError(f"no summary ({path})")
    figures = {"clock": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key not in SUMMARY_LINES or not re.fullmatch(SUMMARY_LINES[key], value):
            raise ReportError(f"{path}:{number} unread line '{line[:80]}'")
        if key == "clock":
            name, period, *sources = value.split()
            figures["clock"].append({"name": name, "period_ps": float(period), "sources": sources})
        elif key in figures:
            raise ReportError(f"{path}:{number} repeats {key}")
        else:
            figures[key] = value
    if figures.get("link") == "failed":
        raise ReportError("the netlists did not link")
    missing = sorted(key for key in REQUIRED if key not in figures)
    if figures.get("view") == "flat" and "blocks_without_spef" not in figures:
        missing.append("blocks_without_spef")
    if not figures["clock"]:
        missing.append("clock")
    if missing:
        raise ReportError(f"{path} lacks " + ", ".join(missing))
    figures["blocks"] = [] if figures["blocks"] == "none" else figures["blocks"].split()
    return figures


def time_value(text, path, number, what):
    if text == "---":
        raise ReportError(f"{path}:{number} {what} has no arrival")
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}:{number} unread time '{text}'")


def read_table(path, fields):
    if not path.exists():
        raise ReportError(f"no table ({path})")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        row = line.split("\t")
        if len(row) != fields:
            raise ReportError(f"{path}:{number} has {len(row)} fields, not {fields}")
        rows.append((number, row))
    return rows


def read_tree(path):
    """Tree cells by name; a pin that the clock does not reach has the arrival None."""
    tree = {}
    for number, (name, cell, kind, parent, level, in_pin, *times) in read_table(path, 10):
        if kind not in TREE_KINDS or not level.isdigit():
            raise ReportError(f"{path}:{number} unread tree cell '{name}'")
        arrivals = []
        for early, late in (times[:2], times[2:]):
            if "---" in (early, late):
                arrivals.append(None)
            else:
                arrivals.append((time_value(early, path, number, name) + time_value(late, path, number, name)) / 2)
        tree[name] = {"cell": cell, "kind": kind, "parent": parent, "level": int(level),
                      "input": arrivals[0], "output": arrivals[1]}
    return tree


def read_sinks(path):
    sinks = []
    missing = []
    for number, (pin, clock, kind, parent, level, gates, *times) in read_table(path, 10):
        if kind not in SINK_KINDS or not level.isdigit() or not gates.isdigit():
            raise ReportError(f"{path}:{number} unread clock pin '{pin}'")
        if "---" in times[:2]:
            missing.append(pin)
            continue
        early, late, slew_early, slew_late = (time_value(text, path, number, pin) for text in times)
        sinks.append({"pin": pin, "clock": clock, "kind": kind, "parent": parent, "level": int(level),
                      "gates": int(gates), "early": early, "late": late, "arrival": (early + late) / 2,
                      "slew_early": slew_early, "slew_late": slew_late})
    return sinks, missing


def read_ports(path):
    ports = []
    for number, (owner, port, direction, side, item) in read_table(path, 5):
        if direction not in ("input", "output") or side not in ("inside", "outside"):
            raise ReportError(f"{path}:{number} unread port line")
        ports.append({"owner": owner, "port": port, "direction": direction, "side": side, "item": item})
    return ports


# Liberty views of the hardened block -----------------------------------------

LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*(\{|;)|(\})|(\w+)\s*:\s*((?:[^;"]|"[^"]*")*);)',
                           re.S)


def parse_liberty(path):
    """Groups as (kind, arguments, attributes, children), attributes as {name: [values]}."""
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    root = ("", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ReportError(f"{path}:{line} unread Liberty text")
            break
        position = match.end()
        name, arguments, opening, closing, attribute, value = match.groups()
        if closing:
            if len(stack) == 1:
                raise ReportError(f"{path}: unbalanced braces")
            stack.pop()
        elif attribute:
            stack[-1][2].setdefault(attribute, []).append(value.strip().strip('"'))
        elif opening == "{":
            group = (name, arguments.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        else:
            stack[-1][2].setdefault(name, []).append(arguments)
    if len(stack) != 1 or len(root[3]) != 1:
        raise ReportError(f"{path}: not one library group")
    return root[3][0]


def numbers(text):
    return [float(value) for value in re.findall(NUMBER, text.replace('"', " "))]


def clock_tree_latency(path, cell_name, pin_name):
    """{'min': (index, values), 'max': (index, values)} of the pin's clock tree path, rise, in ps."""
    library = parse_liberty(path)
    units = library[2].get("time_unit", [""])[0]
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(units)
    if scale is None:
        raise ReportError(f"{path}: time unit '{units}' is not read")
    templates = {group[1]: group for group in library[3] if group[0] == "lu_table_template"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        raise ReportError(f"{path}: no cell {cell_name}")
    pins = [group for group in cells[0][3] if group[0] == "pin" and group[1] == pin_name]
    if len(pins) != 1:
        raise ReportError(f"{path}: cell {cell_name} has no pin {pin_name}")
    tables = {}
    for timing in (group for group in pins[0][3] if group[0] == "timing"):
        kind = timing[2].get("timing_type", [""])[0]
        if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        rises = [group for group in timing[3] if group[0] == "cell_rise"]
        if len(rises) != 1:
            raise ReportError(f"{path}: {pin_name} {kind} has no cell_rise")
        table = rises[0]
        values = numbers(table[2]["values"][0]) if "values" in table[2] else []
        if table[1] == "scalar":
            index = [0.0]
        elif "index_1" in table[2]:
            index = numbers(table[2]["index_1"][0])
        else:
            template = templates.get(table[1])
            if template is None or template[2].get("variable_1") != ["input_net_transition"]:
                raise ReportError(f"{path}: {pin_name} {kind} has an unread template {table[1]}")
            index = numbers(template[2]["index_1"][0])
        if not values or len(values) != len(index):
            raise ReportError(f"{path}: {pin_name} {kind} has {len(values)} values for {len(index)} slews")
        tables[kind[:3]] = ([value * scale for value in index], [value * scale for value in values])
    if set(tables) != {"min", "max"}:
        raise ReportError(f"{path}: {cell_name}/{pin_name} lacks a min or max clock tree path")
    return tables


def lookup(table, slew):
    index, values = table
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, slew), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (slew - low) / (high - low)


# Figures -----------------------------------------------------------------------

def stats(values):
    if not values:
        return {"n": 0}
    mean = statistics.fmean(values)
    return {"n": len(values), "min": min(values), "mean": mean, "max": max(values),
            "skew": max(values) - min(values), "sd": statistics.pstdev(values),
            "off_mean": max(abs(value - mean) for value in values)}


def owner_of(pin, blocks, level):
    head = pin.split("/", 1)[0]
    return head if head in blocks and "/" in pin else level


def tree_split(sinks, tree):
    """Levels of the sinks' paths and the mean wire and cell delay of each tree level."""
    levels = collections.Counter(sink["level"] for sink in sinks)
    gates = collections.Counter(sink["gates"] for sink in sinks)
    stages = collections.defaultdict(lambda: {"wire": [], "cell": [], "output": [], "cells": set(),
                                              "kinds": collections.Counter(), "types": collections.Counter()})
    leaf_wires = []
    for sink in sinks:
        chain = []
        parent = sink["parent"]
        while parent != "port":
            chain.append(parent)
            parent = tree[parent]["parent"]
        chain.reverse()
        before = 0.0
        for depth, name in enumerate(chain, 1):
            cell = tree[name]
            stage = stages[depth]
            stage["wire"].append(cell["input"] - before)
            stage["cell"].append(cell["output"] - cell["input"])
            stage["output"].append(cell["output"])
            if name not in stage["cells"]:
                stage["cells"].add(name)
                stage["kinds"][cell["kind"]] += 1
                stage["types"][cell["cell"]] += 1
            before = cell["output"]
        leaf_wires.append(sink["arrival"] - before)
    table = []
    for depth in sorted(stages):
        stage = stages[depth]
        table.append({"level": depth, "sinks": len(stage["wire"]), "cells": len(stage["cells"]),
                      "gates": stage["kinds"]["gate"], "wire_ps": statistics.fmean(stage["wire"]),
                      "cell_ps": statistics.fmean(stage["cell"]), "output_ps": statistics.fmean(stage["output"]),
                      "common_cell": stage["types"].most_common(1)[0][0]})
    return {"levels": stats([sink["level"] for sink in sinks]),
            "level_counts": {str(key): levels[key] for key in sorted(levels)},
            "gate_counts": {str(key): gates[key] for key in sorted(gates)},
            "stages": table, "leaf_wire_ps": statistics.fmean(leaf_wires) if leaf_wires else None}


def session_figures(view, files, blocks, level, clocks, views):
    """Groups, tree splits and interfaces of one session, and the reasons it fails."""
    reasons = []
    tree = read_tree(files / "tree.tsv")
    cut = sorted(name for name, cell in tree.items() if cell["output"] is None)
    if cut:
        reasons.append(f"{len(cut)} tree cells pass no clock arrival (first {cut[0]})")
    sinks, missing = read_sinks(files / "sinks.tsv")
    if missing:
        reasons.append(f"{len(missing)} clock pins have no arrival (first {missing[0]})")
    unreached = [line for line in (files / "unreached.txt").read_text().splitlines() if line]
    if unreached:
        reasons.append(f"{len(unreached)} register clock pins are on no clock's tree (first {unreached[0]})")
    for sink in sinks:
        if sink["parent"] != "port" and sink["parent"] not in tree:
            raise ReportError(f"clock pin {sink['pin']} hangs from an unknown tree cell {sink['parent']}")
    for name, cell in tree.items():
        if cell["parent"] != "port" and cell["parent"] not in tree:
            raise ReportError(f"tree cell {name} hangs from an unknown cell {cell['parent']}")
    others = [sink["pin"] for sink in sinks if sink["kind"] in ("port", "other")]
    for sink in sinks:
        sink["owner"] = owner_of(sink["pin"], blocks, level)

    # The block's timing view adds its own tree at its clock pin.
    view_sinks = []
    for sink in sinks:
        if sink["kind"] == "block":
            pin_name = sink["pin"].split("/", 1)[1]
            latency = views.get(pin_name)
            if latency is None:
                raise ReportError(f"no view latency for {sink['pin']}")
            inner_early = lookup(latency["min"], sink["slew_early"])
            inner_late = lookup(latency["max"], sink["slew_late"])
            view_sinks.append(dict(sink, kind="view", early=sink["early"] + inner_early,
                                   late=sink["late"] + inner_late,
                                   arrival=sink["arrival"] + (inner_early + inner_late) / 2,
                                   inner_early=inner_early, inner_late=inner_late))

    # Arrival groups: each owner's pins of one kind and clock, and all blocks together
    members = collections.defaultdict(list)
    for sink in sinks + view_sinks:
        if sink["kind"] in ("port", "other"):
            continue
        members[(sink["owner"], sink["kind"], sink["clock"])].append(sink)
        if sink["owner"] in blocks:
            members[("slices", sink["kind"], sink["clock"])].append(sink)
    groups = []
    for (owner, kind, clock), group in sorted(members.items(), key=lambda item: group_order(item[0], blocks)):
        figures = {"owner": owner, "kind": kind, "clock": clock}
        figures.update(stats([sink["arrival"] for sink in group]))
        figures["early_min"] = min(sink["early"] for sink in group)
        figures["late_max"] = max(sink["late"] for sink in group)
        if kind == "view":
            figures["view_latency_early_ps"] = stats([sink["inner_early"] for sink in group])["mean"]
            figures["view_latency_late_ps"] = stats([sink["inner_late"] for sink in group])["mean"]
        groups.append(figures)
    expected = [(level if view == "slice" else "top", "register", "core_clk")]
    if view == "flat":
        expected += [(block, "register", "core_clk") for block in blocks]
    if view == "top":
        expected += [(block, "block", "core_clk") for block in blocks]
    for key in expected:
        if key not in members:
            reasons.append(f"no {key[1]} of {key[0]} on {key[2]}")
    for clock in clocks:
        if not any(key[2] == clock["name"] for key in members):
            reasons.append(f"clock {clock['name']} reaches no register")

    # Tree splits of the registers of each owner, and of the block pins
    splits = {}
    for (owner, kind, clock), group in members.items():
        if kind == "register" or (owner, kind) == ("slices", "block"):
            splits[f"{owner} {kind} {clock}"] = tree_split(group, tree)

    interfaces, interface_reasons = interface_figures(view, files, sinks, view_sinks, tree, blocks)
    reasons += interface_reasons
    return {"groups": groups, "tree_splits": splits, "interfaces": interfaces,
            "other_clock_loads": others}, reasons


def group_order(key, blocks):
    owner, kind, clock = key
    rank = 0 if owner not in blocks and owner != "slices" else (1 if owner == "slices" else 2)
    index = sorted(blocks).index(owner) if owner in blocks else 0
    return (clock != "core_clk", clock, rank, index, kind)


def interface_figures(view, files, sinks, view_sinks, tree, blocks):
    """Registers on each side of every interface, their arrivals and the launch to capture offsets."""
    reasons = []
    arrival = {sink["pin"]: sink["arrival"] for sink in sinks}
    block_clock = {sink["owner"]: sink for sink in view_sinks}
    gates = {name for name, cell in tree.items() if cell["kind"] == "gate"}
    bits = collections.defaultdict(lambda: {"inside": set(), "outside": set(), "ports": set(), "gates": set(),
                                            "others": set(), "direction": None})
    for entry in read_ports(files / "ports.tsv"):
        base = re.sub(r"\[\d+\]$", "", entry["port"])
        if base not in INTERFACE_OF:
            reasons.append(f"port {entry['port']} is in no interface")
            continue
        bit = bits[(entry["owner"], INTERFACE_OF[base], entry["port"])]
        bit["direction"] = entry["direction"]
        item = entry["item"]
        # In the flat view a net that a block pin shares reaches other levels
        # too; only the owner's own pins count as inside, and only the others
        # as outside.
        side = entry["side"]
        if item == "-":
            continue
        if view == "flat" and item.split(":", 1)[-1].startswith(entry["owner"] + "/") != (side == "inside"):
            continue
        if item.startswith("port:"):
            bit["ports"].add(item[5:])
        elif item.startswith("pin:"):
            instance = item[4:].rsplit("/", 1)[0]
            bit["gates" if instance in gates else "others"].add(item[4:])
        elif item in arrival:
            bit[side].add(item)
        else:
            reasons.append(f"register {item} behind {entry['owner']}/{entry['port']} has no clock arrival")
    if view == "top":
        for (owner, _, _), bit in bits.items():
            if owner not in block_clock:
                raise ReportError(f"{owner} has no clock pin on the tree")
            bit["inside"] = {block_clock[owner]["pin"]}
            arrival[block_clock[owner]["pin"] + " view"] = block_clock[owner]["arrival"]

    # In the top view the slice side is the block's clock pin with its view's latency.
    def time_at(pin, side):
        return arrival[pin + " view" if view == "top" and side == "inside" else pin]

    table = []
    owners = sorted({key[0] for key in bits}, key=lambda name: (name not in blocks, name))
    if len(owners) > 1:
        owners.append("slices")
    for owner in owners:
        for name in INTERFACES:
            chosen = [(port, bit) for (who, interface, port), bit in bits.items()
                      if who == owner and interface == name
                      or owner == "slices" and who in blocks and interface == name]
            if not chosen:
                reasons.append(f"{owner} has no port of the {name} interface")
                continue
            inside = set().union(*(bit["inside"] for _, bit in chosen))
            outside = set().union(*(bit["outside"] for _, bit in chosen))
            offsets = []
            for _, bit in chosen:
                launch_side, capture_side = ("outside", "inside") if bit["direction"] == "input" \
                    else ("inside", "outside")
                for launch in bit[launch_side]:
                    for capture in bit[capture_side]:
                        offsets.append(time_at(capture, capture_side) - time_at(launch, launch_side))
            figures = {"owner": owner, "interface": name, "bits": len(chosen),
                       "bits_without_inside": sorted({port for port, bit in chosen if not bit["inside"]}),
                       "inside": stats([time_at(pin, "inside") for pin in inside]),
                       "outside": stats([time_at(pin, "outside") for pin in outside]),
                       "offset": stats(offsets),
                       "ports": sorted(set().union(*(bit["ports"] for _, bit in chosen))),
                       "gate_enables": len(set().union(*(bit["gates"] for _, bit in chosen))),
                       "other_endpoints": sorted(set().union(*(bit["others"] for _, bit in chosen)))}
            if view != "slice":
                figures["bits_without_outside"] = sorted(
                    {port for port, bit in chosen if not bit["outside"] and not bit["ports"]})
            if not inside:
                reasons.append(f"{owner} {name}: no register inside")
            if view != "slice" and not outside and not figures["ports"]:
                reasons.append(f"{owner} {name}: no register or port outside")
            table.append(figures)
    return table, reasons


# Sessions ----------------------------------------------------------------------

def run_session(arguments, view, mode, corner, work):
    """One session of the router's shell; returns its folder, run time and peak memory, or raises ReportError."""
    out = work / f"{view}_{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    for old in list(out.glob("*.txt")) + list(out.glob("*.tsv")):
        old.unlink()
    libs = (arguments.slow_libs if corner == "slow" else arguments.fast_libs).split()
    blocks = ""
    if view == "slice":
        netlists, top, spef, sdc = [arguments.slice_netlist], arguments.slice_top, arguments.slice_spef, \
            arguments.slice_sdc
    elif view == "top":
        netlists, top, spef, sdc = [arguments.top_netlist], arguments.top, arguments.top_spef, arguments.top_sdc
        libs = libs + [arguments.slow_view if corner == "slow" else arguments.fast_view]
    else:
        netlists, top, spef, sdc = [arguments.top_netlist, arguments.slice_netlist], arguments.top, \
            arguments.top_spef, arguments.top_sdc
        blocks = " ".join(f"{instance} {path}" for instance, path in arguments.block_spef if Path(path).exists())
    environment = dict(
        os.environ, CLOCK_DIR=str(out.resolve()), CLOCK_VIEW=view, CLOCK_MODE=mode, CLOCK_CORNER=corner,
        CLOCK_LIBS=" ".join(libs), CLOCK_NETLISTS=" ".join(netlists), CLOCK_TOP=top,
        CLOCK_SPEF=spef if Path(spef).exists() else "", CLOCK_BLOCK_SPEFS=blocks, CLOCK_SDC=sdc,
        CLOCK_BLOCK_CELLS=arguments.slice_top, CLOCK_SKIP_PORTS=" ".join(SKIPPED_PORTS),
        CLOCK_THREADS=str(arguments.threads))
    environment.pop("SIGNOFF_MODE", None)
    log = out / "session.log"
    command = shlex.split(arguments.tool) + ["-exit", str(SCRIPT)]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=handle,
                                       stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        raise ReportError(f"cannot start {command[0]} ({error.strerror})")

    # wait4 gives each session's own peak memory.
    timer = threading.Timer(arguments.timeout, lambda: os.killpg(process.pid, 9))
    timer.start()
    _, status, usage = os.wait4(process.pid, 0)
    timer.cancel()
    seconds = time.monotonic() - start
    if seconds >= arguments.timeout:
        raise ReportError(f"stopped after {arguments.timeout} s, see {log}")
    code = os.waitstatus_to_exitcode(status)
    if code != 0:
        errors = [line for line in log.read_text(errors="replace").splitlines() if "Error" in line or "ERROR" in line]
        detail = f" ({errors[-1].strip()[:160]})" if errors else ""
        raise ReportError(f"session ended with exit {code}{detail}, see {log}")
    return out, seconds, usage.ru_maxrss / 2**20


def judge_summary(summary):
    reasons = []
    if summary["spef"] == "missing":
        reasons.append("the level's SPEF is missing")
    for instance in summary.get("blocks_without_spef", "none").split():
        if instance != "none":
            reasons.append(f"{instance} has no SPEF")
    if int(summary["unannotated_drivers"]):
        reasons.append(f"{summary['unannotated_drivers']} loaded nets have no parasitics")
    if int(summary["partially_annotated_drivers"]):
        reasons.append(f"{summary['partially_annotated_drivers']} nets have parasitics only in part")
    if summary["view"] != "slice" and not summary["blocks"]:
        reasons.append("no slice instance was found")
    return reasons


# Report ------------------------------------------------------------------------

def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            md5.update(block)
    return md5.hexdigest()


def commit(files):
    """The commit, and which of the files that make the report differ from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", *files], cwd=ROOT, capture_output=True,
                                 text=True, check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    changed = [line[3:] for line in changed if line.strip()]
    return head + (f" with local changes to {', '.join(changed)}" if changed else "")


def ps(value, width=7):
    return f"{value:{width}.1f}" if isinstance(value, float) else f"{'-':>{width}}"


def label(group):
    kinds = {"register": "registers", "latch": "latches", "macro": "macro clock pins", "block": "slice clock pins",
             "view": "slice pins + view"}
    return f"{group['owner']} {kinds.get(group['kind'], group['kind'])} ({group['clock']})"


def group_table(sessions, view, mode, corners):
    keys = []
    for corner in corners:
        for group in sessions.get(f"{view}_{mode}_{corner}", {}).get("groups", []):
            key = (group["owner"], group["kind"], group["clock"])
            if key not in keys:
                keys.append(key)
    header = f"  {'group':<44} {'pins':>6}"
    for corner in corners:
        header += f" | {corner + ' min':>9} {'mean':>7} {'max':>7} {'skew':>6} {'sd':>5} {'off':>5}"
    lines = [header]
    for key in keys:
        row = None
        for corner in corners:
            found = [group for group in sessions.get(f"{view}_{mode}_{corner}", {}).get("groups", [])
                     if (group["owner"], group["kind"], group["clock"]) == key]
            if row is None:
                row = f"  {label(found[0]) if found else ' '.join(key):<44} {found[0]['n'] if found else 0:>6}"
            if found:
                group = found[0]
                row += (f" | {ps(group['min'], 9)} {ps(group['mean'])} {ps(group['max'])} {ps(group['skew'], 6)}"
                        f" {ps(group['sd'], 5)} {ps(group['off_mean'], 5)}")
            else:
                row += f" | {'(none)':>9}" + " " * 35
        lines.append(row)
    return lines


def split_lines(split, title):
    levels = split["levels"]
    lines = [f"  {title}: {levels['n']} pins, levels {levels['min']:.0f} to {levels['max']:.0f}, "
             f"mean {levels['mean']:.2f}; pins by level: "
             + ", ".join(f"{key}: {value}" for key, value in split["level_counts"].items())
             + "; clock gates on the path: "
             + ", ".join(f"{key}: {value}" for key, value in split["gate_counts"].items()),
             f"  {'level':>5} {'pins':>6} {'cells':>5} {'gates':>5} {'wire':>6} {'cell':>6} {'output':>7}  most used cell"]
    for stage in split["stages"]:
        lines.append(f"  {stage['level']:>5} {stage['sinks']:>6} {stage['cells']:>5} {stage['gates']:>5} "
                     f"{ps(stage['wire_ps'], 6)} {ps(stage['cell_ps'], 6)} {ps(stage['output_ps'])}  "
                     f"{stage['common_cell']}")
    lines.append(f"  {'pin':>5} {'':>6} {'':>5} {'':>5} {ps(split['leaf_wire_ps'], 6)}")
    return lines


def interface_lines(session, view):
    """One row an interface, over every owner, and the owner with the extreme offsets."""
    rows = collections.defaultdict(list)
    pooled_rows = {entry["interface"]: entry for entry in session["interfaces"] if entry["owner"] == "slices"}
    for entry in session["interfaces"]:
        if entry["owner"] != "slices":
            rows[entry["interface"]].append(entry)
    side_name = {"slice": ("slice",), "top": ("top", "view"), "flat": ("top", "slice")}[view]
    header = f"  {'interface':<12} {'bits':>5} {side_name[0] + ' regs':>10} {'mean':>7} {'skew':>6}"
    if view != "slice":
        header += f" {side_name[1] + ' regs':>10} {'mean':>7} {'skew':>6} | {'offset min':>10} {'mean':>7} {'max':>7}"
    lines = [header]
    for name in INTERFACES:
        entries = rows.get(name, [])
        if not entries:
            continue
        whole = pooled_rows.get(name, entries[0])
        first, second = ("inside", None) if view == "slice" else ("outside", "inside")
        outer = whole[first]
        line = f"  {name:<12} {whole['bits']:>5} {outer['n']:>10} {ps(outer.get('mean'))} {ps(outer.get('skew'), 6)}"
        if second:
            inner = whole[second]
            offsets = [entry for entry in entries if entry["offset"]["n"]]
            low = min(offsets, key=lambda entry: entry["offset"]["min"]) if offsets else None
            high = max(offsets, key=lambda entry: entry["offset"]["max"]) if offsets else None
            line += (f" {inner['n']:>10} {ps(inner.get('mean'))} {ps(inner.get('skew'), 6)} | "
                     f"{ps(whole['offset'].get('min'), 10)} {ps(whole['offset'].get('mean'))} "
                     f"{ps(whole['offset'].get('max'))}")
            if low and high:
                line += f"  ({low['owner']}, {high['owner']})"
        lines.append(line)
    return lines


def offset_lines(session, view):
    """Each slice's registers (flat) or pins with their view's latency (top) against the top's registers."""
    if view == "slice":
        return []
    kind = "view" if view == "top" else "register"
    means = {(group["owner"], group["kind"], group["clock"]): group for group in session["groups"]}
    top = means.get(("top", "register", "core_clk"))
    blocks = [group for group in session["groups"] if group["kind"] == kind and group["clock"] == "core_clk"
              and group["owner"] != "top"]
    if not top or not blocks:
        return []
    lines = [f"  slice {'registers' if kind == 'register' else 'pins + view latency'} against the top's registers "
             f"({top['mean']:.1f} ps mean) at {session['corner']}, mean difference in ps: "
             + ", ".join(f"{group['owner']} {group['mean'] - top['mean']:+.1f}" for group in blocks)]
    if kind == "view":
        pooled = means.get(("slices", "view", "core_clk"))
        if pooled:
            lines.append(f"  the view's own latency at the slice pins: {pooled['view_latency_early_ps']:.1f} ps early, "
                         f"{pooled['view_latency_late_ps']:.1f} ps late (mean of the eight pins)")
    return lines + [""]


def write_tables(session, folder):
    with open(folder / "groups.tsv", "w") as handle:
        handle.write("owner\tkind\tclock\tpins\tmin_ps\tmean_ps\tmax_ps\tskew_ps\tsd_ps\toff_mean_ps\t"
                     "early_min_ps\tlate_max_ps\n")
        for group in session["groups"]:
            handle.write("\t".join([group["owner"], group["kind"], group["clock"], str(group["n"])]
                                   + [f"{group[key]:.1f}" for key in ("min", "mean", "max", "skew", "sd", "off_mean",
                                                                      "early_min", "late_max")]) + "\n")
    with open(folder / "levels.tsv", "w") as handle:
        handle.write("group\tlevel\tpins\tcells\tgates\twire_ps\tcell_ps\toutput_ps\tmost_used_cell\n")
        for name, split in session["tree_splits"].items():
            for stage in split["stages"]:
                handle.write(f"{name}\t{stage['level']}\t{stage['sinks']}\t{stage['cells']}\t{stage['gates']}\t"
                             f"{stage['wire_ps']:.1f}\t{stage['cell_ps']:.1f}\t{stage['output_ps']:.1f}\t"
                             f"{stage['common_cell']}\n")
    with open(folder / "interfaces.tsv", "w") as handle:
        handle.write("owner\tinterface\tbits\tinside_regs\tinside_mean_ps\tinside_skew_ps\toutside_regs\t"
                     "outside_mean_ps\toutside_skew_ps\tpairs\toffset_min_ps\toffset_mean_ps\toffset_max_ps\t"
                     "ports_outside\tgate_enables\tbits_without_inside\n")
        for entry in session["interfaces"]:
            cells = [entry["owner"], entry["interface"], str(entry["bits"])]
            for side in ("inside", "outside", "offset"):
                figures = entry[side]
                cells.append(str(figures["n"]))
                keys = ("min", "mean", "max") if side == "offset" else ("mean", "skew")
                cells += [f"{figures[key]:.1f}" if figures["n"] else "-" for key in keys]
            cells += [" ".join(entry["ports"]) or "-", str(entry["gate_enables"]),
                      " ".join(entry["bits_without_inside"]) or "-"]
            handle.write("\t".join(cells) + "\n")


def compare_lines(old, new, mode):
    """Groups of one mode whose mean or skew moved by 0.1 ps or more, and tree depths that changed."""
    lines = [f"  {'session':<18} {'group':<44} {'old mean':>8} {'new mean':>8} {'change':>7} "
             f"{'old skew':>8} {'new skew':>8}"]
    same = 0
    for name, session in new["sessions"].items():
        if session["mode"] != mode:
            continue
        before = old.get("sessions", {}).get(name)
        if before is None:
            lines.append(f"  {name:<18} (not in the old report)")
            continue
        old_groups = {(group["owner"], group["kind"], group["clock"]): group for group in before.get("groups", [])}
        for group in session["groups"]:
            key = (group["owner"], group["kind"], group["clock"])
            previous = old_groups.get(key)
            if previous is None:
                lines.append(f"  {name:<18} {label(group):<44} (new)")
                continue
            if abs(group["mean"] - previous["mean"]) < 0.05 and abs(group["skew"] - previous["skew"]) < 0.05:
                same += 1
                continue
            lines.append(f"  {name:<18} {label(group):<44} {ps(previous['mean'], 8)} {ps(group['mean'], 8)} "
                         f"{ps(group['mean'] - previous['mean'])} {ps(previous['skew'], 8)} {ps(group['skew'], 8)}")
            if group["kind"] == "view" and group["owner"] == "slices":
                for edge in ("early", "late"):
                    key = f"view_latency_{edge}_ps"
                    lines.append(f"  {name:<18} {'view latency at the slice pins, ' + edge:<44} "
                                 f"{ps(previous[key], 8)} {ps(group[key], 8)} {ps(group[key] - previous[key])}")
        for key, split in sorted(session["tree_splits"].items()):
            previous = before.get("tree_splits", {}).get(key)
            if previous and abs(previous["levels"]["mean"] - split["levels"]["mean"]) >= 0.005:
                lines.append(f"  {name:<18} {key + ' tree levels, mean':<44} {previous['levels']['mean']:>8.2f} "
                             f"{split['levels']['mean']:>8.2f}")
    lines.append(f"  {same} groups kept their mean and skew to 0.1 ps")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="command of the router's shell")
    parser.add_argument("--top", default="gazipur_osd")
    parser.add_argument("--slice-top", default="osd_slice")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-spef", action="append", default=[], metavar="INSTANCE=FILE",
                        help="SPEF of one slice instance in the flat view (repeat)")
    parser.add_argument("--slice-sdc", default="constraints/osd_slice.sdc")
    parser.add_argument("--top-sdc", default="constraints/gazipur_osd.sdc")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--slow-view", required=True, help="the slice's timing view at SS")
    parser.add_argument("--fast-view", required=True, help="the slice's timing view at FF")
    parser.add_argument("--views", nargs="+", default=["slice", "top", "flat"], choices=["slice", "top", "flat"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once")
    parser.add_argument("--threads", type=int, default=1, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--work", required=True)
    parser.add_argument("--json", help="report file (default WORK/clock_report.json)")
    parser.add_argument("--compare", help="an earlier report's JSON to set the figures against")
    arguments = parser.parse_args()
    arguments.block_spef = [tuple(entry.partition("=")[::2]) for entry in arguments.block_spef]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    report_path = Path(arguments.json) if arguments.json else work / "clock_report.json"
    reasons = {}

    def fail(reason, label=None):
        reasons.setdefault(reason, [])
        if label:
            reasons[reason].append(label)

    # Inputs
    needed = {"slice": [arguments.slice_netlist, arguments.slice_sdc],
              "top": [arguments.top_netlist, arguments.top_sdc, arguments.slow_view, arguments.fast_view],
              "flat": [arguments.top_netlist, arguments.slice_netlist, arguments.top_sdc]}
    inputs = sorted({path for view in arguments.views for path in needed[view]}
                    | {path for corner in arguments.corners
                       for path in (arguments.slow_libs if corner == "slow" else arguments.fast_libs).split()})
    blocking = [path for path in inputs if not Path(path).exists()]
    for path in blocking:
        fail(f"{path} is missing")
    spefs = {"slice": [arguments.slice_spef], "top": [arguments.top_spef],
             "flat": [arguments.top_spef] + [path for _, path in arguments.block_spef]}
    for path in sorted({path for view in arguments.views for path in spefs[view]}):
        if not Path(path).exists():
            fail(f"SPEF {path} is missing")
    if "flat" in arguments.views and not arguments.block_spef:
        fail("no slice SPEF is given for the flat view")
    old = None
    if arguments.compare:
        try:
            old = json.loads(Path(arguments.compare).read_text())
        except (OSError, ValueError) as error:
            fail(f"cannot read {arguments.compare} ({error})")

    # Timing views of the slice, at its clock pin
    views = {}
    if "top" in arguments.views and not blocking:
        for corner in arguments.corners:
            path = Path(arguments.slow_view if corner == "slow" else arguments.fast_view)
            try:
                views[corner] = {"clk": clock_tree_latency(path, arguments.slice_top, "clk")}
            except (OSError, ReportError) as error:
                fail(str(error))
                blocking.append(str(path))

    # Sessions
    runs = [(view, mode, corner) for view in arguments.views for mode in arguments.modes
            for corner in arguments.corners]
    sessions = {}
    start = time.monotonic()
    if not blocking:
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = {run: pool.submit(run_session, arguments, *run, work) for run in runs}
        for run, future in futures.items():
            name = "_".join(run)
            try:
                folder, seconds, memory = future.result()
                summary = read_summary(folder / "summary.txt")
                for reason in judge_summary(summary):
                    fail(reason, name)
                level = arguments.slice_top if run[0] == "slice" else "top"
                figures, session_reasons = session_figures(run[0], folder, summary["blocks"], level,
                                                             summary["clock"], views.get(run[2], {}))
            except (OSError, ReportError) as error:
                fail(str(error), name)
                continue
            for reason in session_reasons:
                fail(reason, name)
            figures.update(view=run[0], mode=run[1], corner=run[2], seconds=round(seconds, 1),
                           memory_gb=round(memory, 2), clocks=summary["clock"],
                           unloaded_drivers=int(summary["unloaded_drivers"]))
            write_tables(figures, folder)
            sessions[name] = figures
    elapsed = time.monotonic() - start

    # JSON of every figure
    sources = ["scripts/clock_report.py", "scripts/clock_report.tcl", "Makefile", "flow/kit.mk", "tools/tools.mk",
               arguments.slice_sdc, arguments.top_sdc]
    run_record = {"commit": commit(sources), "command": " ".join(shlex.quote(word) for word in sys.argv),
                  "inputs": {path: digest(path) for path in
                             inputs + [arguments.slice_spef, arguments.top_spef]
                             + [path for _, path in arguments.block_spef] if Path(path).exists()}}
    report = {"run": run_record, "sessions": sessions}
    report_path.write_text(json.dumps(report, indent=1, sort_keys=True) + "\n")

    # Summary
    short = re.sub(r"--(slow|fast)-libs ('[^']*'|\S+)",
                   lambda match: "--{}-libs ({} files)".format(match.group(1), len(match.group(2).strip("'").split())),
                   run_record["command"])
    short = re.sub(r"--block-spef \S+=(\S+)(?: --block-spef \S+=\1)*",
                   lambda match: f"--block-spef ({match.group(0).count('--block-spef')} instances)={match.group(1)}",
                   short)
    lines = [f"Clock report at {run_record['commit']}", f"command: {short}", "inputs (md5):"]
    for path, value in run_record["inputs"].items():
        if not path.endswith((".lib", ".lib.gz")) or path in (arguments.slow_view, arguments.fast_view):
            lines.append(f"  {value}  {path}")
    lines.append("")
    titles = {"slice": "osd_slice alone (its final netlist and SPEF, constraints/osd_slice.sdc)",
              "top": "gazipur_osd alone (its final netlist and SPEF, slices by their timing views)",
              "flat": "flat (both final netlists, each slice instance with the slice's SPEF)"}
    mode = arguments.modes[0]
    for view in arguments.views:
        names = [f"{view}_{mode}_{corner}" for corner in arguments.corners]
        if not any(name in sessions for name in names):
            continue
        lines += [titles[view] + f", mode {mode}, arrival in ps midway between early and late", ""]
        lines += group_table(sessions, view, mode, arguments.corners) + [""]
        for name in names:
            session = sessions.get(name)
            if not session:
                continue
            owner = arguments.slice_top if view == "slice" else "top"
            keys = {"slice": [f"{owner} register core_clk"],
                    "top": ["top register core_clk", "slices block core_clk"],
                    "flat": ["top register core_clk", "slices register core_clk"]}[view]
            for key in keys:
                if key in session["tree_splits"]:
                    lines += split_lines(session["tree_splits"][key], f"{key} tree at {session['corner']}") + [""]
            lines += offset_lines(session, view)
            lines += [f"  interfaces at {session['corner']} (offset = capture arrival - launch arrival)"]
            lines += interface_lines(session, view) + [""]
    for other_mode in arguments.modes[1:]:
        worst = []
        for name, session in sessions.items():
            if session["mode"] != other_mode:
                continue
            reference = sessions.get(f"{session['view']}_{mode}_{session['corner']}")
            if not reference:
                continue
            means = {(group["owner"], group["kind"], group["clock"]): group for group in reference["groups"]}
            for group in session["groups"]:
                key = (group["owner"], group["kind"], group["clock"])
                if key in means:
                    worst.append((max(abs(group[stat] - means[key][stat]) for stat in ("min", "mean", "max")),
                                  name, label(group)))
                else:
                    worst.append((float("inf"), name, label(group) + " (not in " + mode + ")"))
        if worst:
            largest = max(worst)
            if largest[0] < 0.05:
                lines += [f"Mode {other_mode} gives every group the same minimum, mean and maximum as {mode}, "
                          "to 0.1 ps (figures in the JSON).", ""]
            else:
                lines += [f"Mode {other_mode} against {mode}: the largest change of a group's minimum, mean or "
                          f"maximum is {largest[0]:.1f} ps ({largest[2]}, {largest[1]}).", ""]
    if old is not None:
        netlists = [f"{path} ({value[:8]})" for path, value in old.get("run", {}).get("inputs", {}).items()
                    if path.endswith("6_final.v")]
        lines += [f"Against {arguments.compare}, made at {old.get('run', {}).get('commit', 'an unknown commit')} "
                  f"from {', '.join(netlists) or 'unknown netlists'}, mode {mode}:"]
        lines += compare_lines(old, report, mode) + [""]
    lines.append(f"{'session':<18} {'time':>6} {'memory':>7}")
    for name, session in sessions.items():
        lines.append(f"{name:<18} {session['seconds']:>5.0f}s {session['memory_gb']:>5.1f}GB")
    lines.append(f"sessions: {len(sessions)} of {len(runs)} gave figures in {elapsed:.0f} s, {arguments.jobs} at once; "
                 f"tables in {work}/VIEW_MODE_CORNER/, figures in {report_path}")
    for reason, labels in reasons.items():
        where = ""
        if labels:
            where = " (every run)" if len(labels) == len(runs) and len(runs) > 1 else f" ({', '.join(labels)})"
        lines.append(f"clock_report: {reason}{where}")
    lines.append("clock_report " + ("FAIL" if reasons else "done"))
    text = "\n".join(lines) + "\n"
    (work / "summary.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
