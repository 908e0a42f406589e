#!/usr/bin/env python3
"""Flat timing of gazipur_osd and its slices, every mode and corner in a session of its own."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
NUMBER = r"-?\d+(?:\.\d+)?"
SLACK = rf"(?:{NUMBER}|none)"
CHECKS = ("setup", "hold")

# One pattern for each kind of summary line; a line that none matches is an error.
LINES = {
    "mode": r"\w+",
    "corner": r"\w+",
    "link": r"ok|failed",
    "top_spef": r"read|missing",
    "blocks": r"\d+",
    "block_spefs": r"\d+",
    "blocks_without_spef": r"none|\S+(?: \S+)*",
    "clock_period_ps": rf"\S+ {NUMBER}",
    "clock_mean_arrival_ps": rf"\S+ {NUMBER}",
    "unannotated_drivers": r"\d+",
    "partially_annotated_drivers": r"\d+",
    "unloaded_drivers": r"\d+",
    "complete": r"",
}
for check in CHECKS:
    LINES[f"{check}_wns_ps"] = SLACK
    LINES[f"{check}_tns_ps"] = SLACK
    LINES[f"{check}_failing_endpoints"] = r"\d+"
    LINES[f"{check}_wns_crossing_ps"] = SLACK
    LINES[f"{check}_wns_inside_ps"] = rf"\S+ {SLACK}"
REPEATED = {"clock_period_ps", "clock_mean_arrival_ps", "setup_wns_inside_ps", "hold_wns_inside_ps"}
REQUIRED = set(LINES) - {"setup_wns_crossing_ps", "hold_wns_crossing_ps"}


class CheckError(Exception):
    pass


def read_summary(path):
    """Figures of one session's summary: single values, and lists for repeated keys."""
    if not path.exists():
        raise CheckError(f"no summary ({path})")
    figures = {key: [] for key in REPEATED}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key not in LINES or not re.fullmatch(LINES[key], value):
            raise CheckError(f"{path}:{number} unread line '{line[:80]}'")
        if key in REPEATED:
            figures[key].append(value.split())
        elif key in figures:
            raise CheckError(f"{path}:{number} repeats {key}")
        else:
            figures[key] = value
    if figures.get("link") == "failed":
        raise CheckError("the netlists did not link")
    missing = sorted(key for key in REQUIRED if key not in figures or figures[key] == [])
    if int(figures.get("blocks", "0")) > 0:
        missing += [f"{check}_wns_crossing_ps" for check in CHECKS if f"{check}_wns_crossing_ps" not in figures]
    if missing:
        raise CheckError(f"{path} lacks " + ", ".join(missing))
    return figures


def run_session(arguments, mode, corner, libs, work):
    """One session of the router's shell; returns its figures, run time and peak memory, or raises CheckError."""
    out = work / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.txt"):
        old.unlink()
    environment = dict(
        os.environ,
        FLAT_DIR=str(out.resolve()), FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_LIBS=" ".join(libs),
        FLAT_NETLISTS=" ".join(arguments.netlist), FLAT_TOP=arguments.top, FLAT_SDC=arguments.sdc,
        FLAT_TOP_SPEF=arguments.top_spef if arguments.top_spef and Path(arguments.top_spef).exists() else "",
        FLAT_BLOCK_SPEFS=" ".join(f"{instance} {spef}" for instance, spef in arguments.block_spef
                                  if Path(spef).exists()),
        FLAT_TYPICAL_CELLS=arguments.typical_cells, FLAT_THREADS=str(arguments.threads))
    environment.pop("SIGNOFF_MODE", None)
    log = out / "session.log"
    command = shlex.split(arguments.tool) + ["-exit", str(SCRIPT)]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=handle,
                                       stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        raise CheckError(f"cannot start {command[0]} ({error.strerror})")

    # wait4 gives the session's own peak memory, which a shared pool of children would hide.
    timer = threading.Timer(arguments.timeout, lambda: os.killpg(process.pid, 9))
    timer.start()
    _, status, usage = os.wait4(process.pid, 0)
    timer.cancel()
    process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.monotonic() - start
    memory_gb = usage.ru_maxrss / 2**20
    if seconds >= arguments.timeout:
        raise CheckError(f"stopped after {arguments.timeout} s, see {log}")
    if process.returncode != 0:
        summary = out / "summary.txt"
        if summary.exists() and "link failed" in summary.read_text().splitlines():
            raise CheckError(f"the netlists did not link, see {log}")
        errors = [line for line in log.read_text(errors="replace").splitlines() if "ERROR" in line or "Error" in line]
        detail = f" ({errors[-1].strip()[:120]})" if errors else ""
        raise CheckError(f"session ended with exit {process.returncode}{detail}, see {log}")
    return read_summary(out / "summary.txt"), seconds, memory_gb


def slack(value):
    return None if value == "none" else float(value)


def judge(figures):
    """Reasons for a failure found in one session's figures."""
    reasons = []
    if figures["blocks_without_spef"] != "none":
        for instance in figures["blocks_without_spef"].split():
            reasons.append(f"{instance} has no SPEF")
    if int(figures["unannotated_drivers"]):
        reasons.append(f"{figures['unannotated_drivers']} loaded nets have no parasitics")
    if int(figures["partially_annotated_drivers"]):
        reasons.append(f"{figures['partially_annotated_drivers']} nets have parasitics only in part")
    for check in CHECKS:
        worst = slack(figures[f"{check}_wns_ps"])
        if worst is None:
            reasons.append(f"no {check} path is timed")
        elif worst < 0:
            ends = int(figures[f"{check}_failing_endpoints"])
            reasons.append(f"{check} WNS {worst:.1f} ps, TNS {figures[f'{check}_tns_ps']} ps, "
                           f"{ends} endpoint{'' if ends == 1 else 's'}")
        if int(figures["blocks"]) and slack(figures[f"{check}_wns_crossing_ps"]) is None:
            reasons.append(f"no {check} path crosses a block boundary")
    return reasons


def inside(figures, check):
    """Worst slack inside the top and inside any block, with the block's name."""
    top = "none"
    blocks = []
    for where, value in figures[f"{check}_wns_inside_ps"]:
        if where == "top":
            top = value
        elif value != "none":
            blocks.append((float(value), where))
    return top, (f"{min(blocks)[0]:.1f} {min(blocks)[1]}" if blocks else "none")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="command of the router's shell")
    parser.add_argument("--top", default="gazipur_osd")
    parser.add_argument("--netlist", action="append", required=True, help="netlist of a level (repeat)")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--block-spef", action="append", default=[], metavar="INSTANCE=FILE",
                        help="SPEF of one block instance, read with -path (repeat)")
    parser.add_argument("--sdc", default="constraints/gazipur_osd.sdc")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--typical-cells", default="", help="cells with only a typical view, derated 10%%")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once")
    parser.add_argument("--threads", type=int, default=1, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    arguments.block_spef = [entry.partition("=")[::2] for entry in arguments.block_spef]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    libs = {"slow": arguments.slow_libs.split(), "fast": arguments.fast_libs.split()}

    # Inputs
    reasons = {}
    blocking = False
    for netlist in arguments.netlist:
        if not Path(netlist).exists():
            reasons[f"netlist {netlist} is missing"] = []
            blocking = True
    for path in [arguments.sdc] + libs["slow"] + libs["fast"]:
        if not Path(path).exists():
            reasons[f"{path} is missing"] = []
            blocking = True
    for path in [arguments.top_spef] + [spef for _, spef in arguments.block_spef]:
        if not path or not Path(path).exists():
            reasons[f"SPEF {path or 'of the top'} is missing"] = []

    # Sessions
    runs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    results = {}
    start = time.monotonic()
    if not blocking:
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = {run: pool.submit(run_session, arguments, *run, libs[run[1]], work) for run in runs}
        for run, future in futures.items():
            label = "/".join(run)
            try:
                results[run] = future.result()
            except CheckError as error:
                reasons.setdefault(str(error), []).append(label)
                continue
            for reason in judge(results[run][0]):
                reasons.setdefault(reason, []).append(label)
    elapsed = time.monotonic() - start

    # Tables, in ps
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'TNS':>12} {'ends':>6} {'hold WNS':>10} {'TNS':>12} "
          f"{'ends':>6} {'unannotated':>11} {'time':>6} {'memory':>7}  clocks (period/mean arrival)")
    for run in runs:
        if run not in results:
            print(f"{run[0]:<6} {run[1]:<6} (no figures)")
            continue
        figures, seconds, memory = results[run]
        means = dict(figures["clock_mean_arrival_ps"])
        clocks = " ".join(f"{name}={period}/{means.get(name, '-')}" for name, period in figures["clock_period_ps"])
        print(f"{run[0]:<6} {run[1]:<6} {figures['setup_wns_ps']:>10} {figures['setup_tns_ps']:>12} "
              f"{figures['setup_failing_endpoints']:>6} {figures['hold_wns_ps']:>10} {figures['hold_tns_ps']:>12} "
              f"{figures['hold_failing_endpoints']:>6} {figures['unannotated_drivers']:>11} {seconds:>5.0f}s "
              f"{memory:>5.1f}GB  {clocks}")
    print()
    print(f"{'mode':<6} {'corner':<6} {'setup: crossing':>15} {'top':>10} {'slices':>10}   "
          f"{'hold: crossing':>14} {'top':>10} {'slices':>10}   worst slices (setup, hold)")
    for run in runs:
        if run not in results:
            continue
        figures = results[run][0]
        where = []
        names = []
        for check in CHECKS:
            top, block = inside(figures, check)
            slack_value, _, name = block.partition(" ")
            where += [figures.get(f"{check}_wns_crossing_ps", "none"), top, slack_value]
            names.append(name or "-")
        print(f"{run[0]:<6} {run[1]:<6} {where[0]:>15} {where[1]:>10} {where[2]:>10}   "
              f"{where[3]:>14} {where[4]:>10} {where[5]:>10}   {', '.join(names)}")
    print()
    for run in runs:
        if run in results:
            for check in CHECKS:
                print(f"flat_{check}_wns_{run[0]}_{run[1]}_ps {results[run][0][f'{check}_wns_ps']}")
    print(f"sessions: {len(results)} of {len(runs)} gave figures in {elapsed:.0f} s, "
          f"{arguments.jobs} at once; reports in {work}/MODE_CORNER/")

    # Verdict
    for reason, labels in reasons.items():
        where = ""
        if labels:
            where = " (every run)" if len(labels) == len(runs) and len(runs) > 1 else f" ({', '.join(labels)})"
        print(f"check_flat_timing: {reason}{where}")
    print("check_flat_timing " + ("FAIL" if reasons else "PASS"))
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
