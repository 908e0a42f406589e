Short edges at the top: slice survivor 20
=========================================

The slice's mutation check runs the top's testbench with the slice standing
as ``dut.u_slice_0``. With the eight earlier runs it left survivor 20, bit 8
of carry entry 122 stuck at 0 where engine B reads the entry. That bit is set
whenever the entry holds a negative share, so the mutant shows only when
engine B adds alone to entry 122 while it holds one. No label of the top's
bench did that. The slice's own testbench catches it with a label of many
short edges, which counts for sign-off but not at a release.

We added the run ``short_edges`` and two case labels for it, written from the
carry store's description in *gazipur-osd specification* (section *Lane*)
rather than from the mutant. Each label has a short bar over every carry
entry, whose right edge breaks after its first subscanline, so that each
engine adds alone to every entry while the entry holds a share. The bars of
``short_edges`` wind +1 and leave negative shares, and ``short_holes`` cuts
the same bars out of a panel, which leaves positive ones. The labels and the
run are described in ``tests/cases/README.rst`` and ``tb/README.rst``.

Runs
----

The run on the RTL and on a copy of it in the build folder whose engine-B
read of the carry store clears bit 8 of entry 122 in every slice, in
Verilator on one core, each with the other eight runs:

===========  ==========================================  ==========================
Bench input  ``short_edges``                             the eight earlier runs
===========  ==========================================  ==========================
RTL          BENCH PASS, 85.4 us simulated, 2.2 s        all BENCH PASS
bad copy     BENCH FAIL, 216 errors, the first on pixel  all BENCH PASS
             488 of line 13 of box 12
===========  ==========================================  ==========================

In the project's simulator on one core the run took 2.6 s on the RTL, and
the bad copy failed it in the same way. The probe check, which now runs the
top's nine runs, passed in 43.9 s (``make -f tb/probes.mk probes-bad``). Its
step in CI took 34 s before, as commit ``ba68384`` records.

Sign-off's mutation checks, each in its own folder under ``build/``, with
the items of their ``report.json`` and a row of the slice's
``mutants/mutants.csv``::

  signoff run signoff/osd_slice.toml --only lock,design,bench,mutants -j 4 --out build/signoff/slice_mutants
  PASS  bench        12 of 12 items passed, 116 s
  PASS  mutants      2 of 2 items passed, 433 s
  all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
  control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
  20,all,caught,test=short_edges,"rtl/slice/osd_carry_store.sv:87: u_lane.u_carry_store.entries[1960] ..."

  signoff run signoff/gazipur_osd.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/top_mutants
  PASS  bench        13 of 13 items passed, 106 s
  PASS  coverage     3 of 3 items passed, 117 s
  PASS  mutants      2 of 2 items passed, 934 s
  all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
  control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Before, the figures of ``release-1.0.rst`` (section *Mutation scores*).
After, the two runs above, on ``ad75d20`` (slice) and ``6bd48f5`` (top),
which differ in documents only:

=================================  ==================  ===================
Level and bench                    Before (all, ctrl)  After (all, ctrl)
=================================  ==================  ===================
slice, top's bench alone           86.7%, 90%          90.0%, 90.0%
slice, with its own testbench      90%, 100%           90.0%, 100.0%
top                                90%, 95%            90%, 95%
=================================  ==================  ===================

The slice's survivors with the top's bench alone are now 12, 13, 32, 104 and
107, and 104 and 107 are caught by the slice's own testbench. The top's
survivors are 16, 21, 25 and 97, as before. The top's mutant 1, ``valid_b``
stuck at 1 in the select of engine B in slice 3's carry store, is recorded as
caught by ``short_edges``, which reaches slice 3 in its rounds over all eight
lanes. The check names one run a mutant, so whether the earlier runs also
catch it was not seen. The top's coverage stayed at 99.5% of lines and 98.7%
of branches.

Not checked
-----------

- The gate-level runs of sign-off were not run with the new run, on either
  level.
- The bad copy changes the carry store of every slice, not only that of
  slice 0. Sign-off's own mutant, which changes slice 0 alone, was caught
  in the run above.
- The draw of other seeds (``--seed``) was not tried.
- Nothing was recorded (``--record``): ``runs/signoff.csv`` and the figures
  in ``README.rst`` remain those of release 1.0.
- The wall times were taken with other sign-off runs on the machine (load
  average 13 to 18 on 15 cores) and vary with its load.
