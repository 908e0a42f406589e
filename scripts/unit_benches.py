#!/usr/bin/env python3
"""Build and run the unit testbenches in Verilator, one result line a run."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ["rtl/pkg/osd_pkg.sv"]
LIBRARY = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl/lib").glob("*.sv"))
MACROS = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl/macros").glob("*.v"))
SLICE = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl/slice").glob("*.sv"))
TOP = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl/top").glob("*.sv"))
GATE_MODEL = ["tb/models/ICGx1_ASAP7_75t_R.v"]

LANE_TESTS = ["directed", "timing", "random", "reset"]
COMPOSITOR_UNITS = {"osd_compositor", "osd_video_in", "osd_box_config", "osd_box_tracker", "osd_read_net",
                    "osd_video_delay", "osd_overlay_words", "osd_blend", "osd_blend_channel", "osd_video_out"}

# bench top, sources, runs (plusargs)
BENCHES = {
    "osd_lane_tb": (PACKAGE + LIBRARY + MACROS + [f for f in SLICE if "bank_ctrl" not in f and "osd_slice.sv" not in f],
                    [[f"+test={t}", f"+vectors=build/unit/vectors/{t}"] for t in LANE_TESTS]),
    "osd_slice_tb": (PACKAGE + LIBRARY + MACROS + SLICE + GATE_MODEL, [["+seed=1"], ["+seed=2"]]),
    "osd_intake_tb": (PACKAGE + LIBRARY + ["rtl/top/osd_intake.sv"] + GATE_MODEL, [["+seed=1"], ["+seed=2"]]),
    "osd_xbar_tb": (PACKAGE + LIBRARY + ["rtl/top/osd_xbar.sv"] + GATE_MODEL, [["+seed=1"], ["+seed=2"]]),
    "osd_apb_tb": (PACKAGE + LIBRARY + ["rtl/top/osd_apb_bridge.sv", "rtl/top/osd_regs.sv", "rtl/top/osd_reset_ctrl.sv"]
                   + GATE_MODEL, [["+seed=1"], ["+seed=2"]]),
    "osd_compositor_tb": (PACKAGE + LIBRARY + [f for f in TOP if Path(f).stem in COMPOSITOR_UNITS] + GATE_MODEL,
                          [["+test=random", "+seed=1"], ["+test=random", "+seed=2"], ["+test=dense"],
                           ["+test=divide"], ["+test=throughput"]]),
}


def run(command, log, cwd=ROOT, timeout=900):
    with open(log, "w") as out:
        done = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    return done.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/unit")
    parser.add_argument("--jobs", default="4")
    parser.add_argument("--sources", help="a folder with the rtl/ and tb/ to test, such as release 1.1's patched "
                        "copy (default: the checkout's own)")
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    args = parser.parse_args()
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    def source(path):
        if not args.sources:
            return path
        found = Path(args.sources).resolve() / path
        if not found.exists():
            sys.exit(f"unit: {found} is missing")
        return str(found)

    # lane stimulus from the lane's own generator
    for test in LANE_TESTS:
        if run([sys.executable, source("tb/unit/osd_lane_vectors.py"), test, f"{args.out}/vectors/{test}"],
               out / f"vectors_{test}.log") != 0:
            print(f"FAIL vectors/{test}: generator failed, see {out}/vectors_{test}.log")
            return 1

    passed = failed = 0
    for top in args.benches:
        sources, runs = BENCHES[top]
        folder = out / top
        started = time.time()
        code = run(["verilator", "--binary", "--timing", "-j", args.jobs, "--timescale", "1ns/1ps", "-Wno-fatal",
                    "--top-module", top, "-Mdir", str(folder), "-o", "sim", *map(source, sources),
                    source(f"tb/unit/{top}.sv")],
                   out / f"{top}.build.log")
        if code != 0:
            print(f"FAIL {top}: build failed, see {out}/{top}.build.log")
            failed += len(runs)
            continue
        for plusargs in runs:
            name = top + " " + " ".join(a for a in plusargs if not a.startswith("+vectors"))
            log = out / (name.replace(" ", "_").replace("+", "").replace("=", "-") + ".log")
            try:
                code = run([str(folder / "sim"), *plusargs], log, timeout=300)
            except subprocess.TimeoutExpired:
                code = -1
            lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
            verdicts = [line for line in lines if line.startswith("BENCH ")]
            good = code == 0 and verdicts and verdicts[-1] == "BENCH PASS" and not any(
                "FAIL" in line or "%Error" in line for line in lines)
            print(f"{'PASS' if good else 'FAIL'} {name} ({time.time() - started:.0f} s)")
            passed += bool(good)
            failed += not good
    print(f"unit: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
