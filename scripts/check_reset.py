#!/usr/bin/env python3
"""Four-state reset check of gazipur_osd on the RTL or a netlist."""

import argparse
import sys
from pathlib import Path

import simulation

TOP = "osd_reset_check_tb"
BENCH = simulation.SOURCES / "tb" / "checks" / "osd_reset_check_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files} and {top} in it")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist to simulate instead of the RTL (top and slice)")
    parser.add_argument("--patch", help="run on a copy of rtl/ with this patch applied")
    parser.add_argument("--work", default="build/checks/reset")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    try:
        if args.netlist:
            files = simulation.netlist_files(args.netlist, work)
        else:
            files = simulation.design_files(patch=args.patch, work=work)
        status, lines = simulation.run(args.simulator, files + [BENCH], TOP, work, args.timeout)
    except simulation.CheckError as error:
        print(f"check_reset: {error}")
        print("check_reset FAIL")
        return 1

    for line in lines:
        if line.startswith("reset_check:"):
            print(line)
    verdicts = [line for line in lines if line.startswith("RESET CHECK ")]
    passed = status == 0 and verdicts == ["RESET CHECK PASS"]
    if not verdicts:
        print(f"check_reset: the testbench gave no verdict (exit {status}), see {work / 'sim.log'}")
    elif status != 0:
        print(f"check_reset: the simulator exited with {status}, see {work / 'sim.log'}")
    print("check_reset " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
