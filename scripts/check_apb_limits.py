#!/usr/bin/env python3
"""The APB bridge's limits of use, on release 1.1's RTL, on release 1.0's and on bad copies.

Runs the bridge's unit testbench of release 1.1 (tb/unit/osd_apb_tb.sv in the
patched copy that make eco-sources writes) with +test=limits at each pclk
period of PERIODS: core resets of the shortest length cut into every phase of
reads and writes and at random phases, two resets close together, an access
straight behind each cut one, rst_n and presetn in either order and either
held, and pclk stopped during a core reset. It builds the bench in Verilator
on

- release 1.1's bridge, register file and reset control (the patched copy),
  which must pass at every period;
- release 1.0's (rtl/top), which must fail at every period: the fault that
  the handshake on the core reset mends acts at each of them;
- release 1.1's again with the request 1.8 ns late into the register file
  against the copy of the reset level (+req_skew_ns), as a longer wire would
  make it, which must pass at every period too;
- copies of release 1.1's with one patch of eco/release-1.1/bad applied, each
  of which must fail at one period or more, so that each part of the mend is
  seen to be needed.

Every run's failures are counted by kind, and the table is printed. Exit 0
only if every expectation holds; a build that fails, a run that ends without
a verdict or times out, counts as a failed expectation.

  python3 scripts/check_apb_limits.py --sources build/eco_1_1/src --work build/apb_limits [--jobs 8]
"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIODS = [10, 15, 20, 22, 30, 50, 100, 1000]
UNITS = ["osd_apb_bridge.sv", "osd_regs.sv", "osd_reset_ctrl.sv"]
# bad copy: what it takes out, and the plusargs of its runs
BAD = {
    "bridge_no_cut": ("an access whose setup phase saw the core reset is served once the reset has gone", []),
    "regs_no_hold": ("the register file takes requests before the bridge has seen the core reset", []),
    "reset_flag_no_pend": ("the reset level rises while the last copy still reads high", []),
    "reset_seen_cleared": ("the copy back into the core domain is cleared by the core reset", []),
    "reset_copy_early": ("the copy goes back from the bridge's own register, with the request 1.8 ns late",
                         ["+req_skew_ns=1.8"]),
}
# the request into the register file later than the copy by a wire's delay
SKEW = ["+req_skew_ns=1.8"]
ASSERT = re.compile(r"Assertion failed in osd_apb_tb\.fail: \d+: (.*)$")


def sources(units, bench):
    package = ["rtl/pkg/osd_pkg.sv"]
    library = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl/lib").glob("*.sv"))
    return package + library + units + ["tb/models/ICGx1_ASAP7_75t_R.v", bench]


def kind(message):
    """A failure's words without its times, values and addresses."""
    text = re.sub(r" cut [0-9.]+ ns after the edge \(.*?\), \d+ resets.*?: ", " cut: ", message)
    text = re.sub(r"[0-9a-f]{8}", "H", text)
    return re.sub(r"\d+(\.\d+)?", "N", text)


def build(name, units, defines, work, bench):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps", "-Wno-fatal",
               *defines, "--top-module", "osd_apb_tb", "-Mdir", str(folder / "obj"), "-o", "sim",
               *sources(units, bench)]
    with open(folder / "build.log", "w") as log:
        code = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    return folder / "obj" / "sim" if code == 0 else None


def run(sim, folder, period, extra=()):
    log = folder / f"pclk_{period}{'_skew' if extra else ''}.log"
    plusargs = [f"+seed={period[5:]}"] if str(period).startswith("suite") else \
        ["+test=limits", f"+pclk_ns={period}", "+watchdog_ns=1000000000", "+verilator+error+limit+100000", *extra]
    try:
        with open(log, "w") as out:
            code = subprocess.run([str(sim), *plusargs], cwd=ROOT, stdout=out,
                                  stderr=subprocess.STDOUT, timeout=600).returncode
    except subprocess.TimeoutExpired:
        return "timeout", Counter()
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    kinds = Counter(kind(m.group(1)) for line in lines if (m := ASSERT.search(line)))
    if not verdicts:
        return "no verdict", kinds
    if verdicts[-1] == "BENCH PASS" and code == 0 and not kinds:
        return "pass", kinds
    if verdicts[-1].startswith("BENCH FAIL"):
        return "fail", kinds
    return "no verdict", kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", default="build/eco_1_1/src")
    parser.add_argument("--work", default="build/apb_limits")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    release = (ROOT / args.sources).resolve()
    bench = release / "tb/unit/osd_apb_tb.sv"
    if not bench.exists():
        print(f"FAIL: no patched copy in {release} (make eco-sources)")
        return 1
    work = (ROOT / args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    started = time.time()

    variants = {"release_1.1": ([str(release / "rtl/top" / u) for u in UNITS], []),
                "release_1.0": ([f"rtl/top/{u}" for u in UNITS], ["-DOSD_RELEASE_1_0"])}
    for patch in BAD:
        copy = work / patch / "rtl"
        (copy / "top").mkdir(parents=True)
        for unit in UNITS:
            shutil.copy(release / "rtl/top" / unit, copy / "top" / unit)
        done = subprocess.run(["patch", "-s", "-p2", "-d", str(copy), "-i",
                               str(ROOT / "eco/release-1.1/bad" / f"{patch}.patch")],
                              capture_output=True, text=True)
        if done.returncode != 0:
            print(f"FAIL {patch}: the patch does not apply: {done.stdout}{done.stderr}".strip())
            return 1
        variants[patch] = ([str(copy / "top" / u) for u in UNITS], [])

    with ThreadPoolExecutor(args.jobs) as pool:
        sims = dict(zip(variants, pool.map(lambda item: build(item[0], item[1][0], item[1][1], work, str(bench)),
                                           variants.items())))
        jobs = {(name, period): pool.submit(run, sims[name], work / name, period, BAD[name][1] if name in BAD else ())
                for name in variants if sims[name] for period in PERIODS}
        if sims["release_1.1"]:
            for period in PERIODS:
                jobs[("release_1.1_skew", period)] = pool.submit(run, sims["release_1.1"], work / "release_1.1",
                                                                 period, SKEW)
        # the bench's other tests, on release 1.1, with two seeds
        for seed in ("suite1", "suite2"):
            if sims["release_1.1"]:
                jobs[("release_1.1", seed)] = pool.submit(run, sims["release_1.1"], work / "release_1.1", seed)
        results = {key: job.result() for key, job in jobs.items()}

    good = True
    print(f"{'variant':20s} " + " ".join(f"{p:>6d}" for p in PERIODS) + "   (pclk ns; failures, or pass)")
    for name in [*variants, "release_1.1_skew"]:
        if name == "release_1.1_skew":
            if not sims["release_1.1"]:
                continue
        elif not sims[name]:
            print(f"{name:20s} build failed, see {work / name / 'build.log'}")
            good = False
            continue
        cells = []
        for period in PERIODS:
            verdict, kinds = results[(name, period)]
            cells.append("pass" if verdict == "pass" else (str(sum(kinds.values())) if verdict == "fail" else verdict))
        print(f"{name:20s} " + " ".join(f"{c:>6s}" for c in cells))
        verdicts = [results[(name, p)][0] for p in PERIODS]
        if any(v in ("timeout", "no verdict") for v in verdicts):
            good = False
            print(f"  FAIL: a run of {name} ended without a verdict")
        if name.startswith("release_1.1") and any(v != "pass" for v in verdicts):
            good = False
            print(f"  FAIL: release 1.1's RTL must pass at every period ({name})")
        if name == "release_1.0" and any(v != "fail" for v in verdicts):
            good = False
            print("  FAIL: release 1.0's RTL must fail at every period")
        if name in BAD and "fail" not in verdicts:
            good = False
            print(f"  FAIL: {name} ({BAD[name][0]}) was not caught")
        if not name.startswith("release_1.1"):
            total = Counter()
            for period in PERIODS:
                total.update(results[(name, period)][1])
            for words, count in total.most_common(6):
                print(f"  {count:4d}  {words}")
    for seed in ("suite1", "suite2"):
        verdict = results.get(("release_1.1", seed), ("no build", None))[0]
        print(f"release_1.1 other tests, +seed={seed[5:]}: {verdict}")
        good = good and verdict == "pass"
    print(f"apb limits: {'PASS' if good else 'FAIL'} ({time.time() - started:.0f} s)")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
