#!/usr/bin/env python3
"""Scan chains of the netlists: traced from each scan_out to its scan_in, then
flushed from X in a four-state simulation."""

import argparse
import re
import resource
import sys
import time
from collections import Counter
from pathlib import Path

import simulation

TOP = "osd_scan_shift_tb"
BENCH = simulation.SOURCES / "tb" / "checks" / "osd_scan_shift_tb.sv"
SLICE = "osd_slice"
LEVELS = {"top": ("gazipur_osd", 16), "slice": (SLICE, 2)}
EXTRA_BITS = 128
SHOWN = 4

KIT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
# Register names of osd_sync_2ff and osd_reset_sync; the flow keeps their flops plain
SYNCHRONIZER = re.compile(r"sync.*\.stage\d")
FIRST_STAGE = re.compile(r"(^|\.)stage1(\[\d+\])?(\$|$)")

TB_CHAIN = re.compile(r"^scan_shift: chain (\d+): (\d+) bits checked, (\d+) errors")


# Netlist reading --------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.cells = {}
        self.assigns = {}
        self.drivers = {}


def vector(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expand(expression, ranges):
    """Bit nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits += expand(part, ranges)
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xzXZ]+)", expression)
    if constant:
        width = int(constant.group(1))
        return [f"1'b{digit}" for digit in constant.group(2).zfill(width)[-width:]]
    escaped = re.fullmatch(r"\\(\S+)\s*(\[\s*\d+\s*\])?", expression)
    if escaped:
        return [escaped.group(1) + (escaped.group(2) or "").replace(" ", "")]
    select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", expression)
    if select:
        name, msb, lsb = select.groups()
        if lsb is None:
            return [f"{name}[{msb}]"]
        return vector(name, int(msb), int(lsb))
    if expression in ranges:
        return vector(expression, *ranges[expression])
    return [expression]


DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(?:wire\b\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)", re.S)
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def read_netlist(path, pin_ranges):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for header in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(header.group(1))
        directions = {}
        assigns = []
        instances = []
        for statement in header.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, msb, lsb, names = declared.groups()
                for name in names.split(","):
                    name = name.strip().lstrip("\\").strip()
                    if msb is not None:
                        module.ranges[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        directions[name] = kind
            elif statement.startswith("assign"):
                assigns.append(statement[len("assign"):].split("=", 1))
            else:
                instance = INSTANCE.match(statement)
                if not instance:
                    raise simulation.CheckError(f"{path}: cannot read '{statement[:80]}'")
                instances.append(instance.groups())

        for name in (name.strip() for name in header.group(2).split(",")):
            if name:
                module.ports.append((name, directions.get(name), module.ranges.get(name)))
        for left, right in assigns:
            module.assigns.update(zip(expand(left, module.ranges), expand(right, module.ranges)))
        for cell, name, body in instances:
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                bits = expand(expression, module.ranges)
                span = pin_ranges.get(cell, {}).get(pin)
                if span is None and len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    msb, lsb = span if span else (len(bits) - 1, 0)
                    pins.update(zip(vector(pin, msb, lsb), bits))
            module.cells[name.lstrip("\\")] = (cell, pins)
        modules[module.name] = module
    return modules


def model_pins(files):
    """Directions and ranges of the pins of every cell and macro model."""
    outputs = {}
    ranges = {}
    keyword = r"(?!input\b|output\b|inout\b)"
    declaration = re.compile(r"\b(input|output|inout)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                             rf"({keyword}[A-Za-z_]\w*(?:\s*,\s*{keyword}[A-Za-z_]\w*)*)")
    for path in files:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name = module.group(1)
            outputs[name] = set()
            ranges[name] = {}
            for kind, msb, lsb, names in declaration.findall(module.group(2)):
                for pin in (pin.strip() for pin in names.split(",")):
                    if kind == "output":
                        outputs[name].add(pin)
                    if msb:
                        ranges[name][pin] = (int(msb), int(lsb))
    return outputs, ranges


def connect(module, outputs):
    """Driver of every net: an input port, an assign, or a cell's output pin."""
    for name, direction, span in module.ports:
        if direction == "input":
            for bit in (vector(name, *span) if span else [name]):
                module.drivers[bit] = ("port", bit)
    for net, source in module.assigns.items():
        module.drivers[net] = ("assign", source)
    for name, (cell, pins) in module.cells.items():
        cell_outputs = outputs.get(cell)
        if cell_outputs is None:
            raise simulation.CheckError(f"no model of {cell} ({name}) in {module.name}")
        for pin, net in pins.items():
            if pin.split("[")[0] in cell_outputs and not net.startswith("1'b"):
                module.drivers[net] = (name, pin)


def base(cell):
    return KIT_SUFFIX.sub("", cell)


# Tracing ----------------------------------------------------------------------

class Walk:
    def __init__(self):
        self.stages = []
        self.port = None
        self.problem = None


def walk_back(module, net, inner_walk):
    """From a net back to an input port through buffers, inverters, latches,
    scan flops (SI to QN) and slices. Stages come outermost first."""
    walk = Walk()
    seen = set()
    while True:
        if net is None:
            walk.problem = f"an open SI or buffer input after {describe(walk)}"
            return walk
        if net in seen:
            walk.problem = f"a loop through net {net}"
            return walk
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            what = f"the constant {net}" if net.startswith("1'b") else f"net {net}, which nothing drives,"
            walk.problem = f"{what} after {describe(walk)}"
            return walk
        name, pin = driver
        if name == "port":
            walk.port = pin
            return walk
        if name == "assign":
            net = pin
            continue
        cell, pins = module.cells[name]
        kind = base(cell)
        if BUFFER.match(kind) and pin == "Y":
            net = pins.get("A")
        elif INVERTER.match(kind) and pin == "Y":
            walk.stages.append(("inverter", name))
            net = pins.get("A")
        elif SCAN_FLOP.match(kind) and pin == "QN":
            walk.stages.append(("flop", name))
            net = pins.get("SI")
        elif LATCH.match(kind) and pin == "Q":
            walk.stages.append(("latch", name))
            net = pins.get("D")
        elif cell == SLICE and inner_walk:
            inner = inner_walk(pin)
            walk.stages += [(stage, f"{name}/{inner_name}") for stage, inner_name in inner.stages]
            if inner.problem:
                walk.problem = f"{inner.problem} inside {name}"
                return walk
            net = pins.get(inner.port)
        else:
            walk.problem = f"{name} ({cell}) pin {pin} after {describe(walk)}"
            return walk


def describe(walk):
    flops = [name for kind, name in walk.stages if kind == "flop"]
    return f"{len(flops)} flops" + (f" (last {flops[-1]})" if flops else "")


class Roots:
    """The port that reaches a net through buffers, inverters and clock gates."""

    def __init__(self, top, inner):
        self.top = top
        self.inner = inner
        self.cache = {}

    def port(self, module, net):
        key = (module.name, net)
        if key in self.cache:
            return self.cache[key]
        root = f"net {net}"
        for _ in range(64):
            driver = module.drivers.get(net)
            if driver is None:
                root = f"net {net}"
                break
            name, pin = driver
            if name == "port":
                root = pin
                break
            if name == "assign":
                net = pin
                continue
            cell, pins = module.cells[name]
            kind = base(cell)
            if (BUFFER.match(kind) or INVERTER.match(kind)) and pin == "Y":
                net = pins.get("A")
            elif CLOCK_GATE.match(kind) and pin == "GCLK":
                net = pins.get("CLK")
            else:
                root = f"{name} ({cell})"
                break
        self.cache[key] = root
        return root

    def clock(self, flop):
        if "/" in flop:
            instance, name = flop.split("/", 1)
            root = self.port(self.inner, self.inner.cells[name][1].get("CLK"))
            if root == "clk":
                root = self.port(self.top, self.top.cells[instance][1].get("clk"))
            return root
        return self.port(self.top, self.top.cells[flop][1].get("CLK"))


class Chain:
    def __init__(self, index, walk):
        self.index = index
        # from scan_in to scan_out
        self.stages = list(reversed(walk.stages))
        self.flops = [name for kind, name in self.stages if kind == "flop"]
        inverters = sum(1 for kind, _ in self.stages if kind == "inverter")
        self.invert = (len(self.flops) + inverters) % 2
        self.changes = 0


def trace(top, inner, chains, failures):
    walks = {}

    def inner_walk(pin):
        if pin not in walks:
            walks[pin] = walk_back(inner, pin, None)
        return walks[pin]

    found = []
    for index in range(chains):
        walk = walk_back(top, f"scan_out[{index}]", inner_walk if inner else None)
        chain = Chain(index, walk)
        found.append(chain)
        if walk.problem:
            failures.append(f"chain {index} stops at {walk.problem}")
        elif walk.port != f"scan_in[{index}]":
            failures.append(f"chain {index} starts at {walk.port}, not at scan_in[{index}]")
        if chain.flops and FIRST_STAGE.search(chain.flops[-1].split("/")[-1]):
            failures.append(f"chain {index} ends on the synchronizer stage {chain.flops[-1]}")
    return found


def flops_of(module):
    scan, plain, latches = [], [], []
    for name, (cell, _) in module.cells.items():
        kind = base(cell)
        if SCAN_FLOP.match(kind):
            scan.append(name)
        elif PLAIN_FLOP.match(kind):
            plain.append(name)
        elif LATCH.match(kind):
            latches.append(name)
    return scan, plain, latches


def listing(names):
    names = sorted(names)
    return ", ".join(names[:SHOWN]) + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def check_cover(top, inner, found, failures):
    scan, plain, latches = flops_of(top)
    if inner:
        instances = [name for name, (cell, _) in top.cells.items() if cell == SLICE]
        inner_scan, inner_plain, inner_latches = flops_of(inner)
        for instance in instances:
            scan += [f"{instance}/{name}" for name in inner_scan]
            plain += [f"{instance}/{name}" for name in inner_plain]
            latches += [f"{instance}/{name}" for name in inner_latches]

    counts = Counter(name for chain in found for name in chain.flops)
    twice = [name for name, count in counts.items() if count > 1]
    if twice:
        failures.append(f"{len(twice)} flops on more than one chain: {listing(twice)}")
    missing = set(scan) - set(counts)
    if missing:
        failures.append(f"{len(missing)} of {len(scan)} scan flops on no chain: {listing(missing)}")
    unplanned = [name for name in plain if not SYNCHRONIZER.search(name)]
    if unplanned:
        failures.append(f"{len(unplanned)} plain flops that are no synchronizer stage: {listing(unplanned)}")
    on_chain = {name for chain in found for kind, name in chain.stages if kind == "latch"}
    stray = set(latches) - on_chain
    if stray:
        failures.append(f"{len(stray)} latches on no chain: {listing(stray)}")
    return len(scan), sorted(set(plain) - set(unplanned))


def check_clocks(top, inner, found, failures):
    """A chain may change clock only through a lockup latch on the launching
    flop's clock."""
    roots = Roots(top, inner)
    for chain in found:
        previous = None
        latch_clock = None
        for kind, name in chain.stages:
            if kind == "latch":
                latch_clock = roots.port(top, top.cells[name][1].get("CLK")) if "/" not in name else None
            elif kind == "flop":
                clock = roots.clock(name)
                if previous and clock != previous[1]:
                    chain.changes += 1
                    if latch_clock != previous[1]:
                        failures.append(f"chain {chain.index} goes from {previous[1]} ({previous[0]}) to {clock} "
                                        f"({name}) without a lockup latch on {previous[1]}")
                previous = (name, clock)
                latch_clock = None


def check_enables(top, inner, failures):
    """Every scan flop's and clock gate's SE comes from the scan_en port, so
    shift does not depend on the state of the design or its resets."""
    roots = Roots(top, inner)
    wrong = []
    for module, prefix in ((top, ""), (inner, f"{SLICE} ")):
        if module is None:
            continue
        for name, (cell, pins) in module.cells.items():
            kind = base(cell)
            if SCAN_FLOP.match(kind) or CLOCK_GATE.match(kind):
                pin = "SE"
            elif cell == SLICE:
                pin = "scan_en"
            else:
                continue
            root = roots.port(module, pins.get(pin))
            if root != "scan_en":
                wrong.append(f"{prefix}{name} ({root})")
    if wrong:
        failures.append(f"{len(wrong)} scan flops, clock gates or slices with SE not on scan_en: {listing(wrong)}")


# Testbench --------------------------------------------------------------------

def setup_module(dut, found, bits, release):
    chains = len(found)
    lengths = ", ".join(str(max(1, len(chain.flops))) for chain in found)
    inverts = ", ".join(f"1'b{chain.invert}" for chain in found)
    driven = {"clk", "pclk", "rst_n", "presetn", "scan_en", "scan_in"}
    connections = []
    for name, direction, _ in dut.ports:
        if name == "scan_out":
            connections.append(f"    .{name}(scan_out)")
        elif direction == "input":
            value = name if name in driven else "'0"
            connections.append(f"    .{name}({value})")
        else:
            connections.append(f"    .{name}()")
    return "\n".join([
        "// Chains of the netlist under test, written by check_scan_shift.py",
        "package osd_scan_shift_setup;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int BITS = {bits};",
        f"  localparam int RELEASE = {release};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};",
        "endpackage",
        "",
        "module osd_scan_shift_dut (",
        "  input  logic clk,",
        "  input  logic pclk,",
        "  input  logic rst_n,",
        "  input  logic presetn,",
        "  input  logic scan_en,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        f"  {dut.name} under_test (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
        "",
    ])


def simulate(args, netlists, dut, found, work, failures):
    bits = max(len(chain.flops) for chain in found) + EXTRA_BITS
    setup = work / "osd_scan_shift_setup.sv"
    setup.write_text(setup_module(dut, found, bits, bits // 2))
    files = simulation.netlist_files(netlists, work)
    started = time.monotonic()
    status, lines = simulation.run(args.simulator, files + [setup, BENCH], TOP, work, args.timeout)
    seconds = time.monotonic() - started
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 ** 2
    print(f"scan_shift: {bits} clocks simulated in {seconds:.0f} s, peak memory {peak:.1f} GB")

    for line in lines:
        if line.startswith("scan_shift:"):
            print(line)
    results = {}
    for line in lines:
        match = TB_CHAIN.match(line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
    if not verdicts:
        failures.append(f"the testbench gave no verdict (exit {status}), see {work / 'sim.log'}")
        return
    if status != 0:
        failures.append(f"the simulator exited with {status}, see {work / 'sim.log'}")
    for chain in found:
        if chain.index not in results:
            failures.append(f"the testbench printed no result for chain {chain.index}")
            continue
        checked, errors = results[chain.index]
        if errors or checked < EXTRA_BITS:
            failures.append(f"chain {chain.index}: {errors} of {checked} bits at scan_out wrong in simulation")
    if verdicts != ["SCAN SHIFT PASS"] and not failures:
        failures.append(f"the testbench ended with '{verdicts[-1]}'")


# Main -------------------------------------------------------------------------

def read_design(args):
    """The netlist of the level and, at the top, the slice's, with drivers."""
    name = LEVELS[args.level][0]
    netlists = [args.netlist]
    if args.level == "top":
        if not args.slice_netlist:
            raise simulation.CheckError("the top level needs --slice-netlist")
        netlists.append(args.slice_netlist)
    for netlist in netlists:
        if not Path(netlist).exists():
            raise simulation.CheckError(f"netlist {netlist} is missing")

    models = simulation.kit_model_folder() + sorted((simulation.SOURCES / "rtl" / "macros").glob("*.v"))
    outputs, pin_ranges = model_pins(models)
    for cell in list(outputs):
        for flavour in simulation.KIT_FLAVOURS:
            renamed = re.sub(r"_ASAP7_75t_R$", f"_ASAP7_75t_{flavour}", cell)
            outputs.setdefault(renamed, outputs[cell])
            pin_ranges.setdefault(renamed, pin_ranges[cell])

    inner = None
    if args.level == "top":
        inner = read_netlist(args.slice_netlist, pin_ranges).get(SLICE)
        if inner is None:
            raise simulation.CheckError(f"no module {SLICE} in {args.slice_netlist}")
        outputs[SLICE] = {port for port, direction, _ in inner.ports if direction == "output"}
        pin_ranges[SLICE] = {port: span for port, _, span in inner.ports if span}
        connect(inner, outputs)
    top = read_netlist(args.netlist, pin_ranges).get(name)
    if top is None:
        raise simulation.CheckError(f"no module {name} in {args.netlist}")
    connect(top, outputs)
    return netlists, top, inner


def report(found, flops, synchronizers):
    for chain in found:
        slices = Counter(flop.split("/")[0] for flop in chain.flops if "/" in flop)
        parts = [f"{count} in {instance}" for instance, count in sorted(slices.items())]
        if slices:
            parts.append(f"{sum(1 for flop in chain.flops if '/' not in flop)} in the top")
        latches = sum(1 for kind, _ in chain.stages if kind == "latch")
        print(f"scan chain {chain.index:2d}: {len(chain.flops)} flops"
              + (f" ({', '.join(parts)})" if parts else "")
              + (", inverting" if chain.invert else ", not inverting")
              + f", {chain.changes} clock changes, {latches} lockup latches")
    print(f"scan_shift: {flops} scan flops in all; off the chains by design: "
          + (", ".join(synchronizers) if synchronizers else "none"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files} and {top} in it")
    parser.add_argument("--level", choices=sorted(LEVELS), default="top")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--slice-netlist", help="slice netlist, at the top level")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        started = time.monotonic()
        netlists, top, inner = read_design(args)
        found = trace(top, inner, LEVELS[args.level][1], failures)
        flops, synchronizers = check_cover(top, inner, found, failures)
        check_clocks(top, inner, found, failures)
        check_enables(top, inner, failures)
        report(found, flops, synchronizers)
        own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 ** 2
        print(f"scan_shift: netlists read and chains traced in {time.monotonic() - started:.0f} s, {own:.1f} GB")
        simulate(args, netlists, top, found, work, failures)
    except simulation.CheckError as error:
        failures.append(str(error))
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"stopped on {type(error).__name__}: {error}")

    for failure in failures:
        print(f"check_scan_shift: {failure}")
    print("check_scan_shift " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
