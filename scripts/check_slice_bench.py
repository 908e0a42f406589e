#!/usr/bin/env python3
"""The slice's own testbench on the RTL or on a slice netlist, in four states."""

import argparse
import re
import sys
import time
from pathlib import Path

import simulation

TOP = "osd_slice_tb"
ROOT = simulation.SOURCES
PACKAGE = ROOT / "rtl" / "pkg" / "osd_pkg.sv"
BENCH = ROOT / "tb" / "unit" / "osd_slice_tb.sv"
SCAN_WATCH = ROOT / "tb" / "checks" / "osd_slice_tb_scan_watch.sv"
PROBES = ROOT / "tb" / "checks" / "osd_slice_tb_probes.sv"

BENCH_LINE = re.compile(r"^(BENCH |label |probes: |reads |scan watch: |.*: \d+ words, \d+ overflow pulses$)")
IDLE_WINDOW = re.compile(r"^scan watch: idle window (\d+) clocks, scan_out (\S+) at its start, unknown in (\d+) clocks")
# The bench watches 500 clocks, of which the watch may miss one.
IDLE_CLOCKS = 490


def sources(args, work):
    if args.netlist:
        files = simulation.netlist_files([args.netlist], work) + [PACKAGE]
    else:
        files = simulation.design_files(patch=args.patch, work=work)
    # The probes bind by cell and macro name, so they reach a netlist too.
    return files + [BENCH, SCAN_WATCH] + ([PROBES] if args.probes else [])


def judge(seed, status, lines, log):
    failures = []
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL") or line.startswith("BENCH FAIL (")]
    faults = [line[len("BENCH FAIL "):] for line in lines if line.startswith("BENCH FAIL cycle")]
    if not verdicts:
        failures.append(f"seed {seed}: the testbench gave no verdict (exit {status}), see {log}")
    elif verdicts != ["BENCH PASS"] or faults:
        failures.append(f"seed {seed}: {len(faults)} bench failures"
                        + (f", the first at {faults[0]}" if faults else ""))
    if verdicts and status != 0:
        failures.append(f"seed {seed}: the simulator exited with {status}, see {log}")

    # Without a known value the bench cannot see scan_out move.
    windows = [IDLE_WINDOW.match(line) for line in lines if IDLE_WINDOW.match(line)]
    if not windows:
        failures.append(f"seed {seed}: the bench never reached its idle window")
    for window in windows:
        clocks, value, unknown = int(window.group(1)), window.group(2), int(window.group(3))
        if clocks < IDLE_CLOCKS:
            failures.append(f"seed {seed}: idle window of {clocks} clocks, expected about 500")
        if unknown or re.search(r"[xXzZ]", value):
            failures.append(f"seed {seed}: scan_out unknown in {unknown} clocks of the idle window")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files} and {top} in it")
    parser.add_argument("--netlist", help="slice netlist to simulate instead of the RTL")
    parser.add_argument("--patch", help="run on a copy of rtl/ with this patch applied")
    parser.add_argument("--seed", type=int, action="append", help="bench seed, repeatable (default 1)")
    parser.add_argument("--probes", action="store_true", help="bind the bench's clock gate and register file probes")
    parser.add_argument("--work", default="build/checks/slice_bench")
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        files = sources(args, work)
        for seed in args.seed or [1]:
            started = time.monotonic()
            log_name = f"sim_seed{seed}.log"
            status, lines = simulation.run(args.simulator, files, TOP, work, args.timeout,
                                           log_name=log_name, extra=[f"+seed={seed}"])
            print(f"slice_bench: seed {seed} simulated in {time.monotonic() - started:.0f} s, exit {status}")
            for line in lines:
                if BENCH_LINE.match(line):
                    print(f"slice_bench: seed {seed}: {line}")
            failures += judge(seed, status, lines, work / log_name)
    except simulation.CheckError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"check_slice_bench: {failure}")
    print("check_slice_bench " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
