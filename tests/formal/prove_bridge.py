#!/usr/bin/env python3
"""Proofs that a one-line change of the APB bridge changes no output.

For each case, a copy of rtl/top/osd_apb_bridge.sv is written with one line
changed and the module renamed, and bridge_miter.sv compares it with the
design's bridge: every output in every cycle, all inputs free, both copies
starting from zeros (the start that the mutation check assumes). SymbiYosys
runs ABC's property-directed reachability, an unbounded proof. A case expected to hold must end in PASS; the control case,
a change that does reach the outputs, must end in FAIL, so that the miter is
seen to find a difference. Anything else (an error, a time-out, a missing
line) fails the script.
"""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BRIDGE = ROOT / "rtl/top/osd_apb_bridge.sv"
SYNC = ROOT / "rtl/lib/osd_sync_2ff.sv"
MITER = Path(__file__).resolve().parent / "bridge_miter.sv"
LEVEL_MITER = Path(__file__).resolve().parent / "bridge_level_miter.sv"

# name: (expected verdict, [(line as written, line as changed)], what it is)
CASES = {
    "psel_reset": ("PASS", [("      psel_q <= 1'b0;", "      psel_q <= 1'b1;")],
                   "psel_q's reset value stuck at 1 (survivor 16 of the top's mutation check)"),
    "control": ("FAIL", [("      psel_q <= 1'b0;", "      psel_q <= 1'b1;"),
                         ("      penable_q <= 1'b0;", "      penable_q <= 1'b1;")],
                "psel_q and penable_q both reset to 1: must be told apart"),
}

SBY = """[options]
mode prove

[engines]
abc pdr

[script]
read -formal osd_sync_2ff.sv osd_apb_bridge.sv changed.sv {miter_name}
prep -top {miter_top}
setundef -undriven -anyseq
async2sync
setundef -init -zero

[files]
{sync}
{bridge}
changed.sv
{miter}
"""


def changed_copy(edits, bridge):
    text = bridge.read_text()
    lines = text.split("\n")
    for old, new in edits:
        hits = [i for i, line in enumerate(lines) if line == old]
        if len(hits) != 1:
            raise SystemExit(f"prove_bridge: '{old.strip()}' found {len(hits)} times in {bridge}, once expected")
        lines[hits[0]] = new
    text = "\n".join(lines)
    if text.count("module osd_apb_bridge (") != 1:
        raise SystemExit("prove_bridge: module header not found")
    return text.replace("module osd_apb_bridge (", "module osd_apb_bridge_changed (")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", type=Path, default=ROOT / "build/formal")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--bridge", type=Path, default=BRIDGE,
                        help="the bridge's source; release 1.1's is in the ECO's patched copy")
    parser.add_argument("--level-sync", action="store_true",
                        help="feed the core reset level through the top's synchronizer, cleared by the APB reset")
    args = parser.parse_args()
    bridge = args.bridge.resolve()
    miter = LEVEL_MITER if args.level_sync else MITER
    failed = 0
    for name, (expected, edits, about) in CASES.items():
        work = args.work / name
        work.mkdir(parents=True, exist_ok=True)
        (work / "changed.sv").write_text(changed_copy(edits, bridge))
        (work / "case.sby").write_text(SBY.format(sync=SYNC, bridge=bridge, miter=miter, miter_name=miter.name,
                                                  miter_top=miter.stem))
        try:
            run = subprocess.run(["sby", "-f", "case.sby"], cwd=work, capture_output=True, text=True,
                                 timeout=args.timeout)
            output = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            output = "time-out"
        (work / "sby.log").write_text(output)
        verdict = "ERROR"
        for line in output.splitlines():
            if "DONE (" in line:
                verdict = line.split("DONE (", 1)[1].split(",", 1)[0]
        ok = verdict == expected
        failed += not ok
        print(f"prove_bridge: {name}: {verdict}, {expected} expected: {'ok' if ok else 'WRONG'} ({about})")
    print(f"prove_bridge: {bridge.relative_to(ROOT) if bridge.is_relative_to(ROOT) else bridge}, {miter.name}")
    print("prove_bridge PASS" if not failed else f"prove_bridge FAIL: {failed} case(s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
