Sign-off of release 1.1
=======================

Release 1.1 is the ECO of ``runs/eco-release-1.1.rst`` on release 1.0's
routed top. Its layouts were built on a new machine with an empty build
folder (``make final-views equiv-final-slice handoff`` at ``5c1daf1``, 64
minutes at eight threads beside other runs) and came out byte for byte as in
the previous build: slice GDS md5 ``1412287e...``, top GDS ``88849806...``.
A clone at ``d98ca82`` with an empty build folder built the same layouts
again in 22 minutes at six threads, up to the hand-off (``check_handoff``
passed, 42 checksums).

Runs
----

=====================================  ===========  ==========================================================
Run                                    Commit       Verdict
=====================================  ===========  ==========================================================
slice, ``--release -j 4``              ``d98ca82``  **SIGNOFF PASS**, 29 passed, 5 not applicable (frozen,
                                                    antenna, rebuilt, levels, faults), 88 minutes
top 1.1, ``--record -j 11``            ``89cbf66``  SIGNOFF FAIL on ``levels`` alone, 116 minutes (below)
top 1.1, ``--record -j 12``            ``c9f4c0c``  **SIGNOFF PASS**, 30 passed, 4 not applicable (antenna, rebuilt, faults, record), 89 minutes
=====================================  ===========  ==========================================================

The slice's release run answers release 1.0's open item that ``--release``
was not repeated after the bench changes. Its figures are within 2% of its
record (setup +36.5 ps at SS, hold +10.8 ps at FF, 39.16 mW, drop 0.57%),
and its layout and views are release 1.0's.

The first record run of the top started while the slice's release run was
still writing its report, and ``levels``, which the command runs first,
found no finished run of the slice: ``fail osd_slice: no run of its own has
judged this GDS``. Without the slice's run the top's power and drop left
out the slices (17.44 mW, 0.53%), so that run's figures in
``runs/signoff.csv`` were wrong as well. Every other check passed. The top
was run again with the slice's run in place. An earlier start at ``-j 6``,
beside the slice's run, a clone's build and a CI run, was stopped after 64
minutes, since drc alone would have taken more than two hours more.

The top's record run, as it printed its checks (excerpt)::

  PASS  frozen       7 of 7 items passed, 522 s
  PASS  slack        42 of 42 items passed, 485 s
  PASS  mutants      2 of 2 items passed, 1683 s
  PASS  ir           2 of 2 items passed, 2316 s
  PASS  drc          3 of 3 items passed, 5303 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS gazipur_osd: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: ``func`` setup +18.1 ps at SS, +116.4 at TT, +166.4 at FF; hold
+32.8 ps at SS, +19.0 at TT, +10.2 at FF; ``shift`` setup +4.06 ns at SS;
330.76 mW at TT on the workload with the slices at their run's figure; drop
1.52% on VDD (10.6 mV) and 1.19% on VSS; 72,609 placed cells; 22 cells added,
1 removed, 0 moved. Every figure but the mutation score is within 2% of
release 1.0's record, which this run replaced in ``runs/signoff.csv``.

Mutation and coverage
---------------------

======================================  ==================  ==================
top, sign-off's benches                 all                 control
======================================  ==================  ==================
release 1.0 (its release run)           90% (27 of 30)      95% (19 of 20)
release 1.1 RTL, 1.0's bench and        90.0% (27 of 30)    90.0% (18 of 20)
``slow_pclk``
release 1.1, with the reset level       93.3% (28 of 30)    95.0% (19 of 20)
model and ``level_fall``
======================================  ==================  ==================

Survivors before: 16, 21, 25 (all), 97 in the changed logic and 98
(control). After: 21, 25 and 98 (``runs/mutant-survivors.rst``). Lines and
branches covered: 99.5% and 98.7%, before and after.

Own checks on the final netlists
--------------------------------

On release 1.1's final netlists, at ``97cc255``, the project's checks passed:
scan shift (16 chains of 4,562 to 4,566 flops, 73,009 in all, flushed from X
without error), reset from X, read latency (6 cycles for all 64 slice and
bank pairs), the slice's own testbench (seeds 1 and 2) and SLVT share. The
read latency check failed first on release 1.1: its bench wrote the first
register right after the core reset, which 1.1 may answer with PSLVERR for
up to eight ``pclk`` cycles. Its bench now waits ten cycles (in
``eco/release-1.1/tb.patch``). The flat timing check passed in ``make
handoff`` (``runs/flat-timing-1.1.txt``): ``func`` setup +25.5 ps at SS,
+165.0 ps at FF, hold +17.1 ps at SS and +9.6 ps at FF; ``shift`` setup
+4.00 ns at SS. The idle power ratio was not run on release 1.1.

DRC
---

No run found a violation of a judged rule. ``scripts/drc_windows.py``
names each window that a run drew, and ``scripts/drc_union.py`` writes the
union per level (``runs/drc-windows.txt``, generated by it).

The slice's GDS is release 1.0's. Its release run and ``--seed`` draws 1 to
7 and 15 (``signoff run signoff/osd_slice.toml --only drc --seed N -j 2``
or ``-j 3``, 17 to 37 minutes each) checked 147 of its 228 windows (64.5%),
and 81 were never checked. One window of seed 4, over a
memory with nothing below M4, names no cell and is counted as unchecked.
Fourteen earlier seeds of the slice, run before this machine was replaced,
found nothing either, but their windows were not kept and are not counted.

For the top, release 1.1's first record run drew the same 459 windows as
release 1.0's release run; the window files of the second, which draws with
the same default seed, were not named again. Release 1.0's five draws (``runs/drc-windows-1.0.txt``)
count for 1.1 only in windows that lie more than 30 um, the largest rule
distance in the deck (the latch-up rule ``ACTIVE.LUP.1``), from every 10 um
window that the XOR found changed; 150 windows are that close. Together the
top's windows checked for 1.1 are 1,120 of 2,295 (48.8%), and 1,175 were never
checked on 1.1's layout. The changed windows themselves meet 33 of the drc
windows, of which the record run's draw checked 20. No ``--seed`` draw of the
1.1 top was run: one takes about 75 minutes at 12 jobs, and the record run
needed the cores.

CI
--

From a clean clone at ``718de6b`` with an empty HOME, ``.ci/run`` passed its
17 steps in 1,688 s at four threads, on a machine loaded to 20 to 27 by the
runs above; the top's mutation step took 1,320 s of it. It was not timed on
an idle machine. From a clean clone at ``855a83b``, with an empty HOME, the 17 steps passed
again in 1,550 s at three threads, beside the top's record run.

Not done
--------

* The top's ``--release`` run, and ``make signoff`` from a clean clone of
  the release commit. Each takes about two and a half hours at 12 jobs,
  most of it the top's drc and the two mutation checks, and they did not fit
  after the record run. So ``v1.1`` is not tagged.
* The idle power ratio on release 1.1's netlists.
* The project's own positive equivalence proof (``runs/eco-release-1.1.rst``).
