Sign-off of release 1.1
=======================

Release 1.1 is the ECO of ``runs/eco-release-1.1.rst`` on release 1.0's
routed top, in two parts: the fix of finding C-2 (the core reset level held
for the APB side until its copy returns) and the input ports closed from the
fall of ``rst_n``. The C-2 part alone was signed off with ``--record`` at
``c9f4c0c``. The port part was added at ``bb9042c``, and everything below
that names no earlier commit is of the layouts with both parts.

Those layouts were built on a new machine with an empty build folder. ``make
final-views equiv-final-slice handoff`` at ``647e7df`` (about 30 minutes at
eight threads) passed the base check and gave the slice GDS
``1412287e...`` and, with the C-2 part alone, the top GDS ``88849806...``, as
in the two builds before. With the port part the top GDS is ``7af7cfff...``.

Runs
----

============================================  ===========  ==========================================================
Run                                           Commit       Verdict
============================================  ===========  ==========================================================
slice, ``--release -j 4``                     ``d98ca82``  **SIGNOFF PASS**, 29 passed, 5 not applicable (frozen,
                                                           antenna, rebuilt, levels, faults), 88 minutes
top 1.1 (C-2 part), ``--record -j 11``        ``89cbf66``  SIGNOFF FAIL on ``levels`` alone, 116 minutes (below)
top 1.1 (C-2 part), ``--record -j 12``        ``c9f4c0c``  **SIGNOFF PASS**, 30 passed, 4 not applicable (antenna,
                                                           rebuilt, faults, record), 89 minutes
slice, ``-j 8``                               ``7d48c56``  **SIGNOFF PASS**, 29 passed, 5 not applicable, about 20
                                                           minutes (the slice reads none of the port part, which was
                                                           not yet committed)
top 1.1, ``--record -j 10``                   ``bb9042c``  **SIGNOFF PASS**, 30 passed, 4 not applicable (antenna,
                                                           rebuilt, faults, record), 51 minutes
slice drc, ``--seed 31`` to ``34``, ``-j 2``  ``bb9042c``  drc passed in each, 13 to 15 minutes
``make signoff``, ``--release``, clean        ``a99dd33``  **SIGNOFF PASS** at both levels: slice 29 passed, 5 not
clone, empty build folder                                  applicable; top 31 passed, 3 not applicable (antenna,
                                                           rebuilt, faults); own checks passed; 93 minutes
top drc, ``--seed 5 -j 12``                   ``ed6345a``  drc passed, 34 minutes
slice drc, ``--seed 35`` to ``37``, ``-j 2``  ``ed6345a``  drc passed in each, 12 to 14 minutes
============================================  ===========  ==========================================================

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
was run again with the slice's run in place. Since then the slice's run is
left to finish before the top's starts.

The top's record run with both parts, as it printed its checks (excerpt)::

  PASS  slack        42 of 42 items passed, 284 s
  PASS  frozen       7 of 7 items passed, 330 s
          note: placement: frozen.except allows 3 changes
  PASS  equiv        6 of 6 items passed, 619 s
  PASS  rtl          6 of 6 items passed, 649 s
  PASS  mutants      2 of 2 items passed, 1428 s
  PASS  ir           2 of 2 items passed, 1120 s
  PASS  drc          3 of 3 items passed, 3060 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS gazipur_osd: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures, with the C-2 part's record run in brackets: ``func`` setup
+17.9 ps at SS (+18.1), +116.2 at TT, +166.2 at FF; hold +32.8 ps at SS,
+19.0 at TT, +10.2 at FF (the same); ``shift`` setup +4.06 ns at SS; 330.76 mW
at TT on the workload with the slices at their run's figure; drop 1.52% on
VDD (10.6 mV at ``u_slice_4``) and 1.19% on VSS (8.3 mV); 72,611 placed cells
(72,609); 50,834 cells at synthesis (50,991); 26 cells added, 3 removed, 0
moved. This run replaced the C-2 part's record in ``runs/signoff.csv``.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release`` ran in
a clone of ``a99dd33`` whose build folder started empty, and took 92 minutes
41 seconds, beside a CI run for its first 15. It built both levels from RTL
to GDS, release 1.0's top and the ECO on it (slice GDS ``1412287e...``, top
GDS ``7af7cfff...``, as in this session's build), wrote the hand-off
(``check_handoff`` passed, 42 checksums), and ran the sign-off command on the
slice and then the top, with the project's own checks beside them:

=========================================  ================================================
Check                                      Result
=========================================  ================================================
``osd_slice``, ``--release``               **SIGNOFF PASS**, 29 passed; not applicable:
                                           frozen, antenna, rebuilt, levels, faults
``gazipur_osd`` 1.1, ``--release``         **SIGNOFF PASS**, 31 passed (``record`` among
                                           them, 21 of 21 figures); not applicable:
                                           antenna, rebuilt, faults
flat timing                                PASS, ``func`` setup +11.7 ps SS, hold +9.6 ps FF
scan shift, reset, read latency            PASS
slice testbench on its netlist, SLVT       PASS
idle power ratio                           PASS, 2.87%
``signoff/pending``                        no rows
=========================================  ================================================

Every figure of both levels equals its record: the top's ``func`` setup
+17.9 ps at SS, +116.2 at TT, +166.2 at FF, hold +32.8, +19.0 and +10.2 ps,
``shift`` setup +4.06 ns, 330.76 mW, drop 1.52%, mutants 93.3% and 95.0%;
the slice's setup +36.5 ps at SS, hold +10.8 ps at FF, 39.16 mW, drop 0.57%.
The command's output is in ``runs/signoff-1.1-excerpts.txt``. The tag
``v1.1`` names ``a99dd33``.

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
branches covered: 99.5% and 98.7%, before and after. With the port part the
scores, the survivors and the coverage are the same (the record run at
``bb9042c``, and CI's run of the same checks before it); no mutant of the new
gating survived. A copy that gates the ports but not the units' acceptance
passes the top's bench, since the units' own resets clear what they took two
clocks later; the intake's and the compositor's unit testbenches catch it
(``tb/README.rst``).

Own checks on the final netlists
--------------------------------

On the final netlists with both parts, at ``bb9042c``, the project's checks
passed (``make -f scripts/checks.mk NETLIST_STAGE=final`` with the targets
that ``make signoff`` runs): scan shift (16 chains of 4,562 to 4,566 flops,
73,009 in all, flushed from X without error), reset from X, read latency (6
cycles for all 64 slice and bank pairs), the slice's own testbench (seeds 1
and 2), SLVT share, and, for the first time on release 1.1, the idle power
ratio: 3.653 mW idle against 127.312 mW on the workload, 2.87% (at most
15%). The read latency check failed first on the C-2 part: its bench wrote
the first register right after the core reset, which 1.1 may answer with
PSLVERR for up to eight ``pclk`` cycles. Its bench now waits ten cycles (in
``eco/release-1.1/tb.patch``).

The flat timing check passed in ``make handoff`` (``runs/flat-timing-1.1.txt``):
``func`` setup +11.7 ps at SS, +164.3 ps at FF, hold +17.1 ps at SS and
+9.6 ps at FF; ``shift`` setup +4.02 ns at SS. The worst setup path at SS is
the new one from ``core_reset`` to ``seg_tready``; with the C-2 part alone it
was +25.5 ps, inside a slice, and that path is unchanged.

DRC
---

No run found a violation of a judged rule. ``scripts/drc_windows.py``
names each window that a run drew, and ``scripts/drc_union.py`` writes the
union per level (``runs/drc-windows.txt``, generated by it from the window
lists in ``runs/``).

The slice's GDS is release 1.0's. Its release run and ``--seed`` draws 1 to
7 and 15 checked 147 of its 228 windows; their own window lists were not
kept, and ``runs/drc-windows-slice-earlier.txt`` holds that union as the
earlier union file gave it. Draws 31 to 37 (``signoff run
signoff/osd_slice.toml --only drc --seed N -j 2``, 12 to 15 minutes each,
``runs/drc-windows-slice-seeds-31-37.txt``) added 15 windows, so 162 of 228
(71.1%) are checked and 66 never. Each draw picks about 46 windows and most
fell on windows checked before, so the 90% that was aimed at would take many
more draws. Four drawn windows, over memories with nothing below M4, name no
cell and count as unchecked (one of seed 4, one each of seeds 32, 34 and
35).

For the top, the record run with both parts drew 459 windows, and a draw
with ``--seed 5`` (``signoff run signoff/gazipur_osd_1_1.toml --only drc
--seed 5 -j 12``, 34 minutes for the check) 459, 238 of them not in the
record run's draw (``runs/drc-windows-top-1.1.txt``). The release run drew the record run's
windows again. Release 1.0's five draws
(``runs/drc-windows-1.0.txt``) count for 1.1 only in windows that lie more
than 30 um, the largest rule distance in the deck (the latch-up rule
``ACTIVE.LUP.1``), from every 10 um window that the XOR found changed; 185
windows are that close. Together the top's windows checked for 1.1 are
1,262 of 2,295 (55.0%), and 1,033 were never checked on 1.1's layout. The
changed windows themselves meet 52 of the drc windows, of which the two
draws checked 40.

CI
--

From a clean clone at ``a99dd33`` with an empty HOME, ``.ci/run`` passed its
17 steps in 902 s (15 minutes) at three threads, beside the release run's
layout build at eight. Earlier, at ``718de6b`` and ``855a83b``, it took
1,688 s and 1,550 s beside other runs. It was not timed on an idle machine.

Not done
--------

* The project's own positive equivalence proof (``runs/eco-release-1.1.rst``).
* DRC windows never checked (above).
