Sign-off again, and release 1.0
===============================

The layouts of ``6a7f096`` (``clock-tree-roots.rst``) signed off at both
levels from a clean clone, their figures recorded, and the release bars
applied. Every run below was made on one machine of 15 cores, beside other
runs, so its times are not those of an idle machine.

The clean clone
---------------

A clone of ``2041ac1`` with an empty build folder::

  make signoff THREADS=6 SIGNOFF_THREADS=10 SIGNOFF_ARGS="--release --record"

- Both levels were built from the RTL to GDS and the hand-off views were
  written. The GDS are those of ``6a7f096`` byte for byte: slice
  ``1412287ed5b7d38afb1d59bd788f1bbf``, top
  ``43c3886709c42b2d2eea9c95bf10c314`` (md5). The hand-off check passed:
  43 files, 42 checksums.
- Both sign-off steps stopped at once with ``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``: the
  record and the release bars cannot be asked for in one run. So the target
  failed, and the record and release runs were made one after the other, as
  below.
- The project's own checks on the final netlists all passed in that run:

  ============================  ===================================================
  check                         result
  ============================  ===================================================
  flat timing (SPEF of both)    func setup +25.5 ps SS, +164.4 ps FF; hold +17.1 ps
                                SS, +9.6 ps FF. shift setup +4002.3 ps SS, hold as
                                func. No end unannotated
  scan shift                    16 chains of 4,562 or 4,563 flops, 73,003 scan flops,
                                flushed from X, 0 errors; chain 15 has the one
                                lockup latch
  reset from X                  ``vin_ready`` 39 clocks after both resets, 44 after
                                a core reset alone; 32 beats in, 32 out; 0 errors
  read latency                  6 cycles for each of the 64 slice and bank pairs
  SLVT share                    slice 3.2% (1,098 of 34,361), top 6.5% (4,740 of
                                72,588)
  idle power against full load  2.86% (3.646 mW against 127.305 mW, standard
                                cells at TT, workload and idle of the bench)
  ============================  ===================================================

The records
-----------

In the same clone, on the same build:

- The slice's whole run, ``signoff run signoff/osd_slice.toml --record -j 10``:
  **SIGNOFF PASS**, 28 passed (the die_area_um2 goal among them); not
  applicable: frozen, antenna, rebuilt, levels, faults, record. Figures:
  setup +36.5 ps, hold +10.8 ps, power 39.165 mW, cells 5,330.2 um2, wire
  29.6 cm (296,158 um), 30,708 timed ends. Coverage 99.4% lines and 99.5%
  branches; mutants 86.7% all and 90.0% control with the top's bench alone;
  drc on 46 of the die's 228 windows.
- The top, run with ``--record`` and the checks that give the recorded
  figures, beside the slice's run (``--only lock,design,bench,size,
  placement,routing,power,slack,corners,sdc,constrained,exceptions -j 4``):
  12 passed. Its power read 17.43 mW: the slice's run folder was being
  emptied and written again while the top's power check ran, so the slices
  counted with no power. The power check alone again, after the slice's run
  (``--record --only power -j 8``): 330.75 mW, each slice counting with the
  39.16 mW of its own run.
- The file that these runs wrote is ``runs/signoff.csv`` at ``932c66e``.
  Against the earlier record: the top's cells from 11,593.5 to 11,234.7 um2,
  wire from 783,252 to 772,921 um, setup slack from +23.4 to +18.0 ps, hold
  from +9.0 to +10.2 ps, power from 331.40 to 330.75 mW; the slice's setup
  from +25.7 to +36.5 ps, hold from +8.6 to +10.8 ps.

The top's record was thus not written by a whole run; its whole run is the
release run below, which compares its figures with this record.

The release
-----------

The same clone brought forward to ``932c66e``, which differs from
``2041ac1`` in ``runs/signoff.csv``, ``README.rst`` and ``scripts/test_all.py``
alone, none of which any stage reads; every stage of the layouts and the
hand-off found its inputs unchanged and kept its results::

  make signoff THREADS=6 SIGNOFF_THREADS=11 SIGNOFF_ARGS="--release"

The slice's release run, excerpt::

  PASS  drc          3 of 3 items passed, 1107 s
        note: the deck ran on 46 of the die's 228 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1299 s
        note: survivor 12 (all): rtl/lib/osd_rf_128x64.sv:12: u_lane.u_accum_a.clk inverted at pin wclk of u_lane.u_accum_rf_a.u_macro
        note: survivor 13 (all): rtl/slice/osd_lane.sv:363: u_lane.lane_active stuck at 1
        note: survivor 20 (all): rtl/slice/osd_carry_store.sv:87: u_lane.u_carry_store.entries[1960] stuck at 0 in 'entries[e] & {16{s3_select_b[e]}}', ...
        note: survivor 32 (all): rtl/slice/osd_edge_stepper.sv:130: u_lane.u_edge_stepper.keep stuck at 1 in 's1_edge && keep', ...
        note: survivor 104 (control): rtl/slice/osd_lane_sequencer.sv:187: the value after 'if (label_end) begin' stuck at 0 in 'last_arrived <= 1'b1;', ...
        note: survivor 107 (control): rtl/slice/osd_lane_sequencer.sv:193: 'beat_valid && (!label_open || label_end)' stuck at 0, ...
  PASS  ir           2 of 2 items passed, 1356 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS osd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release the extra bench does not count, so the slice's mutation score
is that of the top's bench alone: 86.7% all (26 of 30), 90% control (18 of
20); coverage 99.4% lines, 99.5% branches; drop 0.57% on VDD and 0.49% on
VSS at 39.16 mW; slack as recorded.

The top's release run, excerpt::

  PASS  slack        42 of 42 items passed, 518 s
  PASS  power        4 of 4 items passed, 1200 s
        note: each osd_slice counts with the 39.16 mW of its own run
  PASS  mutants      2 of 2 items passed, 1918 s
        note: survivor 16 (all): rtl/top/osd_apb_bridge.sv:35: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_apb_bridge.psel_q
        note: survivor 21 (all): rtl/slice/osd_edge_stepper.sv:122: u_slice_0.u_lane.u_edge_stepper.wb_pass0 stuck at 1
        note: survivor 25 (all): rtl/slice/osd_lane.sv:363: u_slice_1.u_lane.u_seg_buffer.credits_owed stuck at 1 in 'lane_busy || credits_owed', ...
        note: survivor 97 (control): rtl/top/osd_blend.sv:94: u_compositor.u_blend.busy stuck at 1
  PASS  ir           2 of 2 items passed, 2150 s
  PASS  drc          3 of 3 items passed, 4684 s
        note: the deck ran on 459 of the die's 2295 windows; --seed draws others
        note: 362407 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS gazipur_osd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top figures: setup +18.0 ps at SS (``func``, from ``seg_tvalid`` into the
intake's skid register), +119.1 ps at TT, +168.1 ps at FF; hold +32.8 ps at
SS, +19.0 ps at TT, +10.2 ps at FF (from the register file's panel bits to
the compositor's active copy); ``shift`` setup +4.06 ns. Power 330.75 mW at
TT on the workload, 313.3 mW of it in the slices at their own run's figure.
Drop 1.52% on VDD (10.6 mV at ``u_slice_4``) and 1.19% on VSS (8.3 mV at
``u_slice_7``), within the top's 2.0%. Coverage 99.5% lines, 98.7%
branches. Mutants 90% all (27 of 30), 95% control (19 of 20). Die area
224,277 um2 against the goal of 224,300; 72,588 placed cells, 83.6%
utilization with the slices counted.

The slice's run took about 30 minutes at 11 jobs and the top's 78, of which
the top's drc 4,684 s, beside the seed run below and a CI run.

After the two runs, the same target's own checks on the final netlists:
flat timing, scan shift, reset from X, read latency and SLVT share passed,
with the figures of the first run above, and so did the idle power ratio,
2.86% again (3.646 mW against 127.305 mW). ``signoff/pending`` had no rows,
and the target ended without error. The own checks took about 55 minutes,
most of it the idle power ratio, beside a drc seed run.

Mutation scores
---------------

Before: the whole runs of ``81e9325`` (slice) and ``2d33c73`` (top). After:
the runs above, and the slice's mutation check alone with its extra bench
(``signoff run signoff/osd_slice.toml --only lock,design,bench,mutants -j 4``)
on the tree of ``2041ac1``. The top has no extra bench, so its two figures
are one.

===================================  ==================  ==================
level and bench                      before (all, ctrl)  after (all, ctrl)
===================================  ==================  ==================
slice, top's bench alone             86.7%, 90%          86.7%, 90.0%
slice, with its own testbench        90%, 100%           90.0%, 100.0%
top                                  90%, 95%            90%, 95%
===================================  ==================  ==================

The same survivors remain: sign-off's benches bind no probe inside the
design, so the probes and proofs of ``mutant-survivors.rst`` change no
score. What became of each survivor is there.

DRC with other seeds
--------------------

The top's drc check runs the deck on a fifth of the die's 2,295 windows of
10 um, 459 of them, drawn by the run's seed. Beside the runs above, in the
same clone, on the same GDS::

  signoff run signoff/gazipur_osd.toml --only drc --seed 1 -j 4 --out build/signoff-drc-1

  PASS  drc          3 of 3 items passed, 9591 s
        note: the deck ran on 459 of the die's 2295 windows; --seed draws others
        note: 355308 markers lie in 16 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` names each window of a run by its column and row
on the 45 x 51 grid of the die, from the window files the run leaves
(``runs/drc-windows.txt``, generated by it, one line a window)::

  python3 scripts/drc_windows.py --die 447.552 501.12 --grid 45 51 --jobs 4 \
      --out runs/drc-windows.txt release=build/signoff/gazipur_osd seed1=build/signoff-drc-1

  release: 459 windows of 2295
  seed1: 459 windows of 2295
  release and seed1: 233 windows in both
  union: 685 windows of 2295 (29.8%)

Neither run found a marker outside the rules that stock blocks break, so
there was nothing to fix in the flow. The two draws share 233 windows, so
they checked 685 windows, 29.8% of the die, not two fifths. On a folder
with no window files the script fails (``drc_windows: error: bad: no window
files in ...``, exit 1).

Not run to the end: seed 3 ran beside seed 1 at three jobs and was stopped
after about 50 windows, to give the release runs the cores; it gave no
verdict and its windows are not counted. Seed 2 was started at ten jobs after
the release runs and had not finished when this record was written; seed 4
was not run. One seed took 2 hours 40 minutes at four jobs
beside other runs, about 16 core-hours.
