#!/usr/bin/env python3
"""Full-load and idle power at TT of each level and of the whole block, standard cells and memories apart."""

import argparse
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

import power_ratio
from power_ratio import CheckError

SLICES = power_ratio.SLICES
WINDOWS = {"workload": ("workload_start_ns", "workload_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def groups(report):
    try:
        return json.loads(Path(report).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {report} ({error})")


def window(activity_dir, run):
    """The testbench run and window that a SAIF file covers, from the activity run's log."""
    log = Path(activity_dir) / f"{run}.log"
    if not log.exists():
        raise CheckError(f"no log of the {run} run in {activity_dir}")
    lines = log.read_text().splitlines()
    if lines.count("BENCH PASS") != 1:
        raise CheckError(f"the {run} run did not pass, see {log}")
    values = {}
    for name in WINDOWS[run]:
        found = [line.split()[2] for line in lines if line.startswith(f"FIGURE {name} ")]
        if len(found) != 1:
            raise CheckError(f"no FIGURE {name} in {log}")
        values[name] = float(found[0])
    heading = [line for line in lines if line.startswith("test ")][:1]
    start, end = (values[name] for name in WINDOWS[run])
    return f"{heading[0] if heading else 'test ' + run}; window {start:.1f} to {end:.1f} ns ({end - start:.1f} ns)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, help="work folder of power_activity.py, with both SAIF files")
    parser.add_argument("--scope", default="osd_tb/dut")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--slice-sdc", default="constraints/osd_slice.sdc")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-sdc", default="constraints/gazipur_osd.sdc")
    parser.add_argument("--lefs", required=True, help="technology, cell and memory LEFs, which linking needs")
    parser.add_argument("--libs", required=True, help="TT Liberty of the cells and memories")
    parser.add_argument("--slice-lib", required=True, help="the slice's TT view, for the top")
    parser.add_argument("--slice-lef", required=True, help="the slice's abstract, for the top")
    parser.add_argument("--shell", default="openroad")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once")
    parser.add_argument("--per-session", type=int, default=4, help="slice instances in one session")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="report; a JSON goes beside it")
    args = parser.parse_args()

    work = Path(args.work)
    libs = args.libs.split()
    lefs = args.lefs.split()
    runs = list(WINDOWS)
    try:
        activity = {run: Path(args.activity) / f"{run}.saif" for run in runs}
        for path in list(activity.values()) + [args.slice_netlist, args.slice_spef, args.top_netlist, args.top_spef,
                                                args.slice_lib, args.slice_lef] + libs + lefs:
            if not Path(path).exists():
                raise CheckError(f"{path} is missing")
        windows = {run: window(args.activity, run) for run in runs}

        # Sessions: each run apart, and the slices in groups, so that the
        # split runs in parallel instead of one long session per level
        sessions = []
        for run in runs:
            for first in range(0, len(SLICES), args.per_session):
                names = SLICES[first:first + args.per_session]
                sessions.append((f"{run}_slices_{first}", "osd_slice", args.slice_netlist, args.slice_spef,
                                 args.slice_sdc, lefs, libs, run, {name: f"{args.scope}/{name}" for name in names}))
            sessions.append((f"{run}_top", "gazipur_osd", args.top_netlist, args.top_spef, args.top_sdc,
                             lefs + [args.slice_lef], libs + [args.slice_lib], run, {"top": args.scope}))
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(power_ratio.level_power, args.shell, level, netlist, spef, sdc, session_lefs,
                                   session_libs, "", {run: activity[run]}, scopes, work / name, args.timeout)
                       for name, level, netlist, spef, sdc, session_lefs, session_libs, run, scopes in sessions]
            try:
                for future in as_completed(futures):
                    future.result()
            except CheckError:
                pool.shutdown(cancel_futures=True)
                raise
    except CheckError as error:
        print(f"handoff_power: {error}")
        print("handoff_power FAIL")
        return 1

    # Figures in mW, from each session's reports
    figures = {}
    for name, level, _, _, _, _, _, run, scopes in sessions:
        for copy in scopes:
            report = groups(work / name / level / f"{run}_{copy}.json")
            total = report["Total"]["total"]
            memories = report["Macro"]["total"]
            part = "top" if copy == "top" else copy
            figures[(part, run)] = {"cells": 1e3 * (total - memories - report["Pad"]["total"]),
                                    "memories": 1e3 * memories if level == "osd_slice" else 0.0}
    for run in runs:
        for kind in ("slices", "block"):
            parts = SLICES if kind == "slices" else SLICES + ["top"]
            figures[(kind, run)] = {key: sum(figures[(part, run)][key] for part in parts)
                                    for key in ("cells", "memories")}

    lines = ["Power at TT (0.7 V, 25 C) in mW. The memories' figures, and every total that holds them, are estimates",
             "from the memories' typical-only views.",
             f"{'part':<10} {'workload cells':>15} {'memories':>10} {'total':>10}   "
             f"{'idle cells':>11} {'memories':>10} {'total':>10}"]
    for part in SLICES + ["slices", "top", "block"]:
        row = f"{part:<10}"
        for run in runs:
            value = figures[(part, run)]
            memories = f"{value['memories']:.3f}" if part != "top" else "-"
            row += (f" {value['cells']:>{15 if run == 'workload' else 14}.3f} {memories:>10} "
                    f"{value['cells'] + value['memories']:>10.3f}  ")
        lines.append(row.rstrip())
    ratio = 100.0 * figures[("block", "idle")]["cells"] / figures[("block", "workload")]["cells"]
    lines.append(f"idle standard-cell power: {ratio:.2f}% of full load")
    lines.append("top: the spine's own cells, slices and memories left out; block: top and all eight slices")
    for run in runs:
        lines.append(f"activity {run}: {windows[run]}, {activity[run]}")
    lines.append(f"netlists and SPEF: {args.slice_netlist}, {args.slice_spef}, {args.top_netlist}, {args.top_spef}")
    lines.append("handoff_power PASS")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    data = {"unit": "mW", "corner": "TT", "memories": "estimate (typical-only views)",
            "activity": {run: {"window": windows[run], "saif": str(activity[run])} for run in runs},
            "parts": {part: {run: figures[(part, run)] for run in runs} for part in SLICES + ["slices", "top", "block"]},
            "idle_ratio_pct": round(ratio, 2)}
    out.with_suffix(".json").write_text(json.dumps(data, indent=1) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
