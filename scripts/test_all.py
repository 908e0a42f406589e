#!/usr/bin/env python3
"""The project's test sequence, as CI runs it: one line a step and a count at the end."""

import argparse
import os
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = os.environ.get("THREADS", "6")

# Steps marked True start at once and run beside the steps after them: the
# unit benches and the top's mutation run read only the RTL and the benches,
# and write only into folders of their own. The sequence waits for them
# before its count.
BESIDE = True

STEPS = [
    ("model", "cd model && python3 -m pytest -q"),
    ("release 1.1 sources: the ECO's patches applied to a copy", "make eco-sources"),
    ("unit benches on release 1.0's sources and on release 1.1's patched copy",
     "python3 scripts/unit_benches.py --jobs 4 && "
     "python3 scripts/unit_benches.py --jobs 4 --sources build/eco_1_1/src --out build/unit_1_1", BESIDE),
    ("sign-off gazipur_osd release 1.1: lock, design, bench, mutants, coverage",
     f"signoff run signoff/gazipur_osd_1_1.toml --only lock,design,bench,mutants,coverage -j {THREADS} "
     "--out build/signoff/ci_top_1_1",
     BESIDE),
    ("APB limits at eight pclk periods: release 1.1 passes, release 1.0 and five bad copies fail",
     "python3 scripts/check_apb_limits.py --jobs 4 --work build/apb_limits", BESIDE),
    ("sign-off gazipur_osd release 1.0 (frozen): lock, design",
     f"signoff run signoff/gazipur_osd.toml --only lock,design -j {THREADS} --out build/signoff/ci_top"),
    ("sign-off osd_slice: lock, design",
     f"signoff run signoff/osd_slice.toml --only lock,design -j {THREADS} --out build/signoff/ci_slice"),
    ("osd_slice through placement, layout checks, equivalence", f"make ci-flow THREADS={THREADS}"),
    ("early sign-off osd_slice",
     f"signoff run signoff/osd_slice.toml --early build/osd_slice/placed.def -j {THREADS} --out build/signoff/ci_slice_early"),
    # the top is placed on the placed slice's views, which need no routing of the slice
    ("gazipur_osd through placement",
     f"make abstract-slice place-top check-top SLICE_ABSTRACT_SOURCE=placed THREADS={THREADS}"),
    ("floorplan and scan check, with a moved pin caught", "make check-floorplan"),
    ("early sign-off gazipur_osd",
     f"signoff run signoff/gazipur_osd.toml --early build/gazipur_osd/placed.def -j {THREADS} --out build/signoff/ci_top_early"),
    ("own checks on release 1.1's sources: reset, read latency, SLVT share", "make -f scripts/checks.mk checks"),
    ("flow scripts on bad inputs: scan reorder after the slice's tree, GDS dates",
     f"make check-restitch THREADS={THREADS} && python3 tests/fixtures/gds_dates_test.py"),
    ("proofs that psel_q's reset value (release 1.0's surviving mutant 16) changes no output of the APB bridge, "
     "in release 1.0 and, with the top's level synchronizer, in 1.1, each with a control told apart",
     "python3 tests/formal/prove_bridge.py --work build/formal && python3 tests/formal/prove_bridge.py "
     "--bridge build/eco_1_1/src/rtl/top/osd_apb_bridge.sv --level-sync --work build/formal_1_1"),
    ("probes of idle clock gates, register file clocks and label timing, with eight bad inputs caught",
     "make -f tb/probes.mk probes-bad PROBES_WORK=build/probes"),
    ("proof that two surviving mutants of the lane change no output, with two controls told apart",
     "python3 tests/formal/prove_lane.py --work build/formal_lane"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated step numbers, from 1")
    args = parser.parse_args()
    chosen = {int(n) for n in args.only.split(",")} if args.only else set(range(1, len(STEPS) + 1))
    logs = ROOT / "build" / "test"
    logs.mkdir(parents=True, exist_ok=True)
    counts = {"passed": 0, "failed": 0}
    begun = time.time()

    def report(number, name, code, seconds, log):
        verdict = "PASS" if code == 0 else "FAIL"
        print(f"{verdict} {number:2d} {name} ({seconds:.0f} s)", flush=True)
        if code != 0:
            tail = log.read_text(errors="replace").splitlines()[-15:]
            print("\n".join("     " + line for line in tail), flush=True)
        counts["passed" if code == 0 else "failed"] += 1

    beside = []
    for number, step in enumerate(STEPS, 1):
        name, command = step[0], step[1]
        if number not in chosen:
            continue
        log = logs / f"step{number}.log"
        started = time.time()
        out = open(log, "w")
        process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
        if len(step) > 2 and step[2]:
            print(f"START {number:2d} {name} (beside the steps after it)", flush=True)
            ended = {}
            waiter = threading.Thread(target=lambda p=process, e=ended: e.setdefault("at", (p.wait(), time.time())))
            waiter.start()
            beside.append((number, name, waiter, ended, out, started, log))
            continue
        code = process.wait()
        out.close()
        report(number, name, code, time.time() - started, log)
    for number, name, waiter, ended, out, started, log in beside:
        waiter.join()
        out.close()
        code, at = ended["at"]
        report(number, name, code, at - started, log)
    print(f"{counts['passed']} passed, {counts['failed']} failed ({time.time() - begun:.0f} s)")
    return 0 if counts["failed"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
