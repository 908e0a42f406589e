#!/usr/bin/env python3
"""Idle against full-load standard-cell power of gazipur_osd with its eight slices."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLICES = [f"u_slice_{index}" for index in range(8)]


class CheckError(Exception):
    pass


def standard_cells(report):
    """Total power less the macros and pads, in watts."""
    try:
        groups = json.loads(Path(report).read_text())
        return groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read {report} ({error})")


def level_power(shell, level, design, spef, sdc, lefs, libs, rc, activity, scopes, work, timeout):
    out = work / level
    out.mkdir(parents=True, exist_ok=True)
    for report in out.glob("*.json"):
        report.unlink()
    environment = dict(os.environ, POWER_LEFS=" ".join(lefs), POWER_LIBS=" ".join(libs), POWER_SDC=sdc,
                       POWER_RC=rc, POWER_OUT=str(out.resolve()),
                       POWER_ACTIVITY=" ".join(f"{run} {Path(path).resolve()}" for run, path in activity.items()),
                       POWER_SCOPES=" ".join(f"{copy} {scope}" for copy, scope in scopes.items()))
    if design.endswith(".def"):
        environment["POWER_DEF"] = design
    else:
        environment["POWER_NETLIST"] = design
        environment["POWER_TOP"] = level
    if spef:
        environment["POWER_SPEF"] = spef
    elif not design.endswith(".def"):
        raise CheckError(f"{level}: a netlist needs its SPEF, or give the placed DEF")
    log = out / "power.log"
    command = shlex.split(shell) + ["-exit", str(ROOT / "scripts" / "power.tcl")]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{level}: power took more than {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{level}: {command[0]} is not installed")
    if status != 0:
        raise CheckError(f"{level}: power failed with exit {status}, see {log}")

    # A scope that matches nothing leaves every pin at the default activity.
    annotated = [int(count) for count in re.findall(r"Annotated (\d+) pin activities", log.read_text())]
    if len(annotated) != len(activity) * len(scopes) or min(annotated) == 0:
        raise CheckError(f"{level}: an activity file named no pin of the level, see {log}")
    print(f"{level}: {min(annotated)} to {max(annotated)} pins annotated by each file")
    return {(run, copy): standard_cells(out / f"{run}_{copy}.json") for run in activity for copy in scopes}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--workload", required=True, help="activity of the workload window (SAIF)")
    parser.add_argument("--idle", required=True, help="activity of the idle window (SAIF)")
    parser.add_argument("--scope", default="osd_tb/dut", help="the top's scope in the files")
    parser.add_argument("--slice", required=True, help="osd_slice placed DEF, or netlist with --slice-spef")
    parser.add_argument("--slice-spef")
    parser.add_argument("--slice-sdc", default="constraints/osd_slice.sdc")
    parser.add_argument("--top", required=True, help="gazipur_osd placed DEF, or netlist with --top-spef")
    parser.add_argument("--top-spef")
    parser.add_argument("--top-sdc", default="constraints/gazipur_osd.sdc")
    parser.add_argument("--lefs", default="", help="technology, cell and macro LEFs, for a DEF")
    parser.add_argument("--libs", required=True, help="cell and memory Liberty files")
    parser.add_argument("--slice-lib", required=True, help="the slice's Liberty view, for the top")
    parser.add_argument("--slice-lef", required=True, help="the slice's abstract, for the top's DEF")
    parser.add_argument("--rc", default="", help="layer RC settings, for estimates from the placement")
    parser.add_argument("--shell", default="openroad", help="command that runs the OpenROAD script")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share in percent")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    activity = {"workload": args.workload, "idle": args.idle}
    lefs = args.lefs.split()
    libs = args.libs.split()
    try:
        for path in list(activity.values()) + [args.slice, args.top, args.slice_lib, args.slice_lef] + lefs + libs:
            if not Path(path).exists():
                raise CheckError(f"{path} is missing")
        slices = level_power(args.shell, "osd_slice", args.slice, args.slice_spef, args.slice_sdc, lefs, libs,
                             args.rc, activity, {name: f"{args.scope}/{name}" for name in SLICES}, work,
                             args.timeout)
        top = level_power(args.shell, "gazipur_osd", args.top, args.top_spef, args.top_sdc,
                          lefs + [args.slice_lef], libs + [args.slice_lib], args.rc, activity,
                          {"top": args.scope}, work, args.timeout)
    except CheckError as error:
        print(f"check_power_ratio: {error}")
        print("check_power_ratio FAIL")
        return 1

    print(f"{'part':<14} {'workload mW':>12} {'idle mW':>9}")
    total = {}
    for run in activity:
        total[run] = top[(run, "top")] + sum(slices[(run, name)] for name in SLICES)
    for name in SLICES:
        print(f"{name:<14} {1e3 * slices[('workload', name)]:>12.3f} {1e3 * slices[('idle', name)]:>9.3f}")
    print(f"{'spine':<14} {1e3 * top[('workload', 'top')]:>12.3f} {1e3 * top[('idle', 'top')]:>9.3f}")
    print(f"{'total':<14} {1e3 * total['workload']:>12.3f} {1e3 * total['idle']:>9.3f}")
    if total["workload"] <= 0.0:
        print("check_power_ratio: the workload's standard-cell power is not positive")
        print("check_power_ratio FAIL")
        return 1
    ratio = 100.0 * total["idle"] / total["workload"]
    print(f"idle_power_ratio_pct {ratio:.2f}")
    failed = ratio > args.limit
    if failed:
        parasitics = "extracted" if args.slice_spef and args.top_spef else "estimated from the placement"
        print(f"check_power_ratio: idle standard-cell power is {ratio:.2f}% of full load, above {args.limit:g}% "
              f"(parasitics {parasitics})")
    print("check_power_ratio " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
