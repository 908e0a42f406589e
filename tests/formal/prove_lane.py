#!/usr/bin/env python3
"""Proofs that a one-line change of the lane's issue or edge stage changes no output.

For each case, a copy of rtl/slice/osd_lane_sequencer.sv or
rtl/slice/osd_edge_stepper.sv is written with the case's lines changed and the
module renamed, and a miter of lane_miter.sv runs it in lock step beside the
original, inside the design's two stages on free inputs, with every output of
the copy compared in every cycle from a start of zeros (for the edge stepper,
the write enables through the edge-list entries they leave different).
SymbiYosys proves it by k-induction (smtbmc with yices, depth 8), which holds
for every cycle when it passes. A
case expected to hold must end in PASS, a control case must end in FAIL, and
anything else (an error, a time-out, a missing line) fails the script.
"""

import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PACKAGE = ROOT / "rtl/pkg/osd_pkg.sv"
SEQUENCER = ROOT / "rtl/slice/osd_lane_sequencer.sv"
STEPPER = ROOT / "rtl/slice/osd_edge_stepper.sv"
MITER = Path(__file__).resolve().parent / "lane_miter.sv"

HIT_WB_INDEX = "  assign hit_wb_index = wb_pass0 && wb_index == index[6:0];"
HIT_WB_ZERO = "  assign hit_wb_zero  = wb_pass0 && wb_index == 7'd0;"
DEPTH = 8
WB_VALID = "      wb_valid <= s1_edge && keep;"

# name: (expected verdict, file, [(line as written, line as changed)], what it is)
CASES = {
    "pass0_flag_high": (
        "PASS",
        SEQUENCER, [(HIT_WB_INDEX, HIT_WB_INDEX.replace("wb_pass0 &&", "1'b1 &&")),
                    (HIT_WB_ZERO, HIT_WB_ZERO.replace("wb_pass0 &&", "1'b1 &&"))],
        "wb_pass0 held at 1 where the sequencer reads it (survivor 21 of the top's mutation check)"),
    "retired_written": (
        "PASS",
        STEPPER, [(WB_VALID, "      wb_valid <= s1_edge;")],
        "a retired edge written back in pass 1 (survivor 32 of the slice's mutation check)"),
    "pass0_flag_low": (
        "FAIL",
        SEQUENCER, [(HIT_WB_INDEX, HIT_WB_INDEX.replace("wb_pass0 &&", "1'b0 &&")),
                    (HIT_WB_ZERO, HIT_WB_ZERO.replace("wb_pass0 &&", "1'b0 &&"))],
        "wb_pass0 held at 0, so pass 1 reads entries whose pass 0 write is still in flight: must be told apart"),
    "pass0_not_written": (
        "FAIL",
        STEPPER, [(WB_VALID, "      wb_valid <= s1_edge && keep && s1_pass;")],
        "no write-back in pass 0, so pass 1 reads edges not yet stepped: must be told apart"),
}

SBY = """[options]
mode prove
depth {depth}

[engines]
smtbmc yices

[script]
read_slang osd_pkg.sv osd_lane_sequencer.sv osd_edge_stepper.sv changed.sv lane_miter.sv --top {top}
prep -top {top}
setundef -undriven -anyseq
setundef -init -zero

[files]
{package}
{sequencer}
{stepper}
changed.sv
{miter}
"""


def changed_copy(path, edits):
    text = path.read_text()
    lines = text.split("\n")
    for old, new in edits:
        hits = [i for i, line in enumerate(lines) if line == old]
        if len(hits) != 1:
            raise SystemExit(f"prove_lane: '{old.strip()}' found {len(hits)} times in {path}, once expected")
        lines[hits[0]] = new
    text = "\n".join(lines)
    header = f"module {path.stem} ("
    if text.count(header) != 1:
        raise SystemExit(f"prove_lane: module header of {path.stem} not found")
    return text.replace(header, f"module {path.stem}_changed (")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", type=Path, default=ROOT / "build/formal")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    failed = 0
    for name in args.cases:
        expected, path, edits, about = CASES[name]
        work = args.work / f"lane_{name}"
        work.mkdir(parents=True, exist_ok=True)
        (work / "changed.sv").write_text(changed_copy(path, edits))
        top = "sequencer_miter" if path == SEQUENCER else "stepper_miter"
        (work / "case.sby").write_text(SBY.format(top=top, depth=DEPTH, package=PACKAGE, sequencer=SEQUENCER,
                                                  stepper=STEPPER, miter=MITER))
        started = time.time()
        try:
            run = subprocess.run(["sby", "-f", "case.sby"], cwd=work, capture_output=True, text=True,
                                 timeout=args.timeout)
            output = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            output = "time-out"
        (work / "sby.log").write_text(output)
        verdict = "ERROR"
        first_failed = ""
        for line in output.splitlines():
            if "DONE (" in line:
                verdict = line.split("DONE (", 1)[1].split(",", 1)[0]
            if "failed assertion" in line and not first_failed:
                first_failed = " at " + line.rsplit(" at ", 1)[-1].strip()
        ok = verdict == expected
        failed += not ok
        print(f"prove_lane: {name}: {verdict}{first_failed}, {expected} expected, {time.time() - started:.0f} s: "
              f"{'ok' if ok else 'WRONG'} ({about})", flush=True)
    print("prove_lane PASS" if not failed else f"prove_lane FAIL: {failed} case(s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
