#!/usr/bin/env python3
"""Runs the testbenches' clock gate, register file and label probes on good and bad RTL.

Each case runs one bench run in the project's simulator, on rtl/ or on a copy
of it with one of the patches in tb/bad applied. The good cases must end in
BENCH PASS, and each bad case in BENCH FAIL with the probe's own message, so
that the probes are seen to catch what they are there for.
"""

import argparse
import json
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import simulation  # noqa: E402

TOP_BENCH = ["tb/osd_tb_pkg.sv", "tb/osd_tb_cases.sv", "tb/osd_tb_apb.sv", "tb/osd_tb_seg.sv",
             "tb/osd_tb_video.sv", "tb/osd_tb_scoreboard.sv", "tb/osd_tb.sv", "tb/checks/osd_tb_probes.sv"]
SLICE_BENCH = ["tb/unit/osd_slice_tb.sv", "tb/checks/osd_slice_tb_probes.sv"]
BENCHES = {"osd_tb": TOP_BENCH, "osd_slice_tb": SLICE_BENCH}

GATES = "gated clock edges"
FILES = "register file clock or mask faults"
LABELS = "lane label timing faults"
PROBES = re.compile(r"^probes: (\d+) clock gates, (\d+) register files(?:, (\d+) lane sequencers)?")

# the label probe stands in every slice of the top, not in the slice's own bench
SEQUENCERS = {"osd_tb": 8, "osd_slice_tb": None}
GAP = re.compile(r"^label probe: smallest gap .*: (\d+) clocks")

# the sign-off runs of the top's testbench, as the design's description lists them
TOP_RUNS = json.loads((ROOT / "designs" / "gazipur_osd.json").read_text())["bench"]["plusargs"]

# name: (patch in tb/bad or None, bench, plusargs, None for a pass or the failure's words)
CASES = {f"top_{run.replace('+', '').replace(' ', '_').replace('=', '-')}": (None, "osd_tb", run.split(), None)
         for run in TOP_RUNS}
CASES.update({
    "slice_seed-1": (None, "osd_slice_tb", ["+seed=1"], None),
    "slice_seed-2": (None, "osd_slice_tb", ["+seed=2"], None),
    "top_lane_gate_open": ("lane_gate_open", "osd_tb", ["+test=idle"], GATES),
    "slice_lane_gate_open": ("lane_gate_open", "osd_slice_tb", ["+seed=1"], GATES),
    "top_blend_busy": ("blend_busy", "osd_tb", ["+test=idle"], GATES),
    "top_accum_write_clock": ("accum_write_clock", "osd_tb", ["+test=idle"], FILES),
    "slice_accum_write_clock": ("accum_write_clock", "osd_slice_tb", ["+seed=1"], FILES),
    "top_edge_list_mask": ("edge_list_mask", "osd_tb", ["+test=idle"], FILES),
    "top_intake_bind_busy": ("intake_bind_busy", "osd_tb", ["+test=resets"], LABELS),
    "top_intake_release_busy": ("intake_release_busy", "osd_tb", ["+test=labels18"], LABELS),
})


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True, help="simulator command with {files} and {top} in it")
    parser.add_argument("--work", default="build/probes")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    failed = 0
    for name in args.cases:
        patch, top, plusargs, failure = CASES[name]
        work = Path(args.work) / name
        started = time.monotonic()
        try:
            patch_file = ROOT / "tb" / "bad" / f"{patch}.patch" if patch else None
            files = simulation.design_files(patch=patch_file, work=work)
            bench = [ROOT / f for f in BENCHES[top]]
            status, lines = simulation.run(args.simulator, files + bench, top, work, args.timeout,
                                           extra=plusargs + ["+period_ns=0.8888"])
            verdicts = [line for line in lines if line.startswith("BENCH ")]
            verdict = verdicts[-1].split()[1] if verdicts else "none"
            counts = [PROBES.match(line) for line in lines if PROBES.match(line)]
            gates, files, sequencers = counts[-1].groups() if counts else ("0", "0", None)
            sequencers = int(sequencers) if sequencers else None
            bound = int(gates) > 0 and int(files) > 0 and sequencers == SEQUENCERS[top]
            probes = f"{gates} gates and {files} files probed" if counts else "no probe count"
            if sequencers:
                gaps = [GAP.match(line) for line in lines if GAP.match(line)]
                probes += f", {sequencers} sequencers" + (f" (least gap {gaps[-1].group(1)})" if gaps else "")
            if failure is None:
                ok = bound and verdict == "PASS" and len(verdicts) == 1
                seen = f"{verdict}, {probes}"
            else:
                printed = any(failure in line for line in lines)
                ok = bound and verdict == "FAIL" and printed
                seen = f"{verdict}, '{failure}' {'printed' if printed else 'not printed'}, {probes}"
        except simulation.CheckError as error:
            ok = False
            seen = str(error)
        failed += not ok
        wanted = "PASS" if failure is None else f"FAIL with '{failure}'"
        seconds = time.monotonic() - started
        print(f"check_probes: {name}: {seen}; {wanted} expected: {'ok' if ok else 'WRONG'} ({seconds:.0f} s)",
              flush=True)
    print("check_probes PASS" if not failed else f"check_probes FAIL: {failed} case(s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
