#!/usr/bin/env python3
"""Overlay read latency of gazipur_osd, in core clocks, on the RTL or a netlist."""

import argparse
import re
import sys
from pathlib import Path

import simulation

TOP = "osd_read_latency_tb"
BENCH = simulation.SOURCES / "tb" / "checks" / "osd_read_latency_tb.sv"
DUT = f"{TOP}.dut"
READ_NET = "u_compositor.u_read_net"
SLICES = 8
BANKS = 8
PAIRS = SLICES * BANKS


# Register names ---------------------------------------------------------------

def rtl_names():
    def bit(register, index=None):
        return f"{DUT}.{READ_NET}.{register}" + ("" if index is None else f"[{index}]")

    def memory(slice_index, bank):
        return f"{DUT}.u_slice_{slice_index}.u_bank_{bank}.u_macro.mem"

    return bit, memory


def netlist_names(top_netlist, slice_netlist):
    """Flops keep their register names in the netlists (keep policy), with the
    bit in brackets and a suffix after '$'. Their output is QN, the inverse of
    the register, except for the few DFFHQ cells."""
    top_text = Path(top_netlist).read_text()
    flops = {}
    pattern = re.compile(r"^\s*(\w+)\s+\\(" + re.escape(READ_NET) + r"\.(\w+)(?:\[(\d+)\])?\$\S*)\s", re.M)
    for cell, name, register, index in pattern.findall(top_text):
        flops[(register, None if index == "" else int(index))] = (cell, name)

    def bit(register, index=None):
        if (register, index) not in flops:
            wanted = register + ("" if index is None else f"[{index}]")
            raise simulation.CheckError(f"no flop of {READ_NET}.{wanted} in {top_netlist}")
        cell, name = flops[(register, index)]
        if cell.startswith("DFFHQx"):
            return f"{DUT}.\\{name} .Q"
        return f"~{DUT}.\\{name} .QN"

    slice_text = Path(slice_netlist).read_text()

    def memory(slice_index, bank):
        name = f"u_bank_{bank}.u_macro"
        if not re.search(r"^\s*fakeram_256x64\s+\\" + re.escape(name) + r"\s", slice_text, re.M):
            raise simulation.CheckError(f"no bank macro {name} in {slice_netlist}")
        return f"{DUT}.u_slice_{slice_index}.\\{name} .mem"

    return bit, memory


def probe_module(bit, memory):
    def vector(register, width):
        return "{" + ", ".join(bit(register, index) for index in reversed(range(width))) + "}"

    lines = [
        "module osd_read_latency_probe (",
        "  output logic [7:0]  request_valid,",
        "  output logic [2:0]  request_bank,",
        "  output logic [7:0]  request_row,",
        "  output logic        returned,",
        "  output logic [63:0] returned_word",
        ");",
        f"  assign request_valid = {vector('bank_rd_valid', 8)};",
        "  assign request_bank = {" + ", ".join(bit("bank_rd_addr", i) for i in (2, 1, 0)) + "};",
        "  assign request_row = {" + ", ".join(bit("bank_rd_addr", i) for i in range(10, 2, -1)) + "};",
        f"  assign returned = {bit('returned')};",
        f"  assign returned_word = {vector('returned_word', 64)};",
        "  task automatic preload();",
        "    for (int row = 0; row < 256; row++) begin",
    ]
    for slice_index in range(SLICES):
        for bank in range(BANKS):
            lines.append(f"      {memory(slice_index, bank)}[row] = "
                         f"{TOP}.word_of({slice_index}, {bank}, row);")
    lines += ["    end", "  endtask", "endmodule", ""]
    return "\n".join(lines)


def figure(lines, name):
    values = [line.split()[1] for line in lines if line.startswith(name + " ") and len(line.split()) == 2]
    if len(values) != 1 or not values[0].isdigit():
        raise simulation.CheckError(f"the testbench printed no single '{name} N' line")
    return int(values[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files} and {top} in it")
    parser.add_argument("--netlist", help="top netlist, instead of the RTL")
    parser.add_argument("--slice-netlist", help="slice netlist, with --netlist")
    parser.add_argument("--patch", help="run on a copy of rtl/ with this patch applied")
    parser.add_argument("--limit", type=int, default=6)
    parser.add_argument("--work", default="build/checks/read_latency")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        if args.netlist:
            if not args.slice_netlist:
                raise simulation.CheckError("--netlist needs --slice-netlist")
            files = simulation.netlist_files([args.netlist, args.slice_netlist], work)
            bit, memory = netlist_names(args.netlist, args.slice_netlist)
        else:
            files = simulation.design_files(patch=args.patch, work=work)
            bit, memory = rtl_names()
        probe = work / "osd_read_latency_probe.sv"
        probe.write_text(probe_module(bit, memory))
        status, lines = simulation.run(args.simulator, files + [probe, BENCH], TOP, work, args.timeout)
        for line in lines:
            if line.startswith("read_latency"):
                print(line)
        if "READ LATENCY DONE" not in lines:
            raise simulation.CheckError(f"the testbench did not finish (exit {status}), see {work / 'sim.log'}")
        if status != 0:
            failures.append(f"the simulator exited with {status}, see {work / 'sim.log'}")
        cycles = figure(lines, "read_latency_cycles")
        pairs = figure(lines, "read_latency_pairs")
        errors = figure(lines, "read_latency_errors")
    except simulation.CheckError as error:
        print(f"check_read_latency: {error}")
        print("check_read_latency FAIL")
        return 1

    if pairs != PAIRS:
        failures.append(f"only {pairs} of {PAIRS} slice and bank pairs were read")
    if errors:
        failures.append(f"{errors} errors in the testbench")
    if cycles > args.limit:
        failures.append(f"{cycles} cycles, above {args.limit}")
    for failure in failures:
        print(f"check_read_latency: {failure}")
    print("check_read_latency " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
