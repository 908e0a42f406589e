#!/usr/bin/env python3
"""Switching activity (SAIF) of the testbench's workload and idle windows."""

import argparse
import shlex
import sys
from pathlib import Path

import saif
import simulation

ROOT = simulation.ROOT
TOP = "osd_tb"
SCOPE = "osd_tb.dut"
BENCH = ["tb/osd_tb_pkg.sv", "tb/osd_tb_cases.sv", "tb/osd_tb_apb.sv", "tb/osd_tb_seg.sv",
         "tb/osd_tb_video.sv", "tb/osd_tb_scoreboard.sv", "tb/osd_tb.sv"]
RUNS = ["workload:workload_start_ns:workload_ns", "idle:idle_start_ns:idle_end_ns"]


def figure(lines, name, log):
    values = [line.split()[2] for line in lines if line.startswith(f"FIGURE {name} ")]
    if len(values) != 1:
        raise simulation.CheckError(f"no FIGURE {name} in {log}")
    return float(values[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command with {files} and {top} in it")
    parser.add_argument("--dump", required=True,
                        help="simulator words for a dump of {scope} into {activity} until {stop_ps}")
    parser.add_argument("--netlist", action="append", required=True, help="netlists of the top and the slice")
    parser.add_argument("--run", action="append", default=[], metavar="NAME:START:END",
                        help="run and the FIGURE lines that start and end its window")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        files = simulation.netlist_files(args.netlist, work) + [simulation.SOURCES / name for name in BENCH]
        for run in args.run or RUNS:
            name, start_figure, end_figure = run.split(":") if run.count(":") == 2 else (run, "", "")
            if not (name and start_figure and end_figure):
                raise simulation.CheckError(f"'{run}' is not NAME:START:END")

            # The whole run gives the window, then two runs stop at its ends.
            plusargs = [f"+test={name}"]
            status, lines = simulation.run(args.simulator, files, TOP, work, args.timeout, f"{name}.log", plusargs)
            log = work / f"{name}.log"
            passed = status == 0 and lines.count("BENCH PASS") == 1 and "BENCH FAIL" not in lines
            start_ns = figure(lines, start_figure, log)
            end_ns = figure(lines, end_figure, log)
            for edge, time_ns in (("start", start_ns), ("end", end_ns)):
                activity = work / f"{name}_{edge}.saif"
                activity.unlink(missing_ok=True)
                dump = args.dump.format(activity=activity.resolve(), scope=SCOPE, stop_ps=round(time_ns * 1000.0))
                simulation.run(args.simulator, files, TOP, work, args.timeout, f"{name}_{edge}.log",
                               shlex.split(dump) + plusargs)
                if not activity.exists():
                    raise simulation.CheckError(f"no dump from the run to {time_ns} ns, see {work}")
            end_file = work / f"{name}_end.saif"
            scale = saif.timescale_ps(saif.parse_saif(end_file))
            saif.window(work / f"{name}_start.saif", end_file, work / f"{name}_nets.saif",
                        round((end_ns - start_ns) * 1000.0 / scale), TOP)

            # The power tools give activity to pins, and the dump names nets.
            saif.to_pins(work / f"{name}_nets.saif", SCOPE.replace(".", "/"), "gazipur_osd", args.netlist,
                         work / f"{name}.saif")
            print(f"power_activity: {name} from {start_ns} to {end_ns} ns, bench {'PASS' if passed else 'FAIL'}, "
                  f"{work / (name + '.saif')}")
    except (simulation.CheckError, saif.SaifError) as error:
        print(f"power_activity: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
