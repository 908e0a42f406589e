Sign-off after release 1.0
==========================

After the release the top's testbench gained the run ``short_edges``
(``short-edges-run.rst``), the probe check a label probe in every slice
(``label-gap-probe.rst``), and ``make signoff`` the slice's own testbench on
the slice netlist (``slice-bench-netlist.rst``). None of these is read by a
stage of the layouts, so the layouts are still those of ``6a7f096`` (slice GDS
``1412287e...``, top ``43c38867...``). We signed both levels off again on
them with ``--record`` at ``610de81``, in the clone of the release whose
build folder holds those layouts, and ran the top's drc group with three
more seeds. Every run was made on one machine of 15 cores beside other runs,
so its times are not those of an idle machine.

Whole runs with ``--record``
----------------------------

::

  signoff run signoff/osd_slice.toml --record -j 4
  signoff run signoff/gazipur_osd.toml --record -j 8

The release runs' folders were moved aside first, since a run empties its
folder and the top's run reads the slice's from ``build/signoff/osd_slice``.

The slice's run, excerpt::

  PASS  slack        36 of 36 items passed, 1333 s
  PASS  drc          3 of 3 items passed, 3768 s
  PASS  mutants      2 of 2 items passed, 4096 s
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
          note: survivor 12 (all): rtl/lib/osd_rf_128x64.sv:12: u_lane.u_accum_a.clk inverted at pin wclk of u_lane.u_accum_rf_a.u_macro
          note: survivor 13 (all): rtl/slice/osd_lane.sv:363: u_lane.lane_active stuck at 1
          note: survivor 32 (all): rtl/slice/osd_edge_stepper.sv:130: u_lane.u_edge_stepper.keep stuck at 1 in 's1_edge && keep', ...
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS osd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 70 minutes. The 18 figures it wrote are those of the release's
record, digit for digit, so ``signoff.csv``'s slice rows did not change.
With its own testbench as an extra bench the slice caught 90% of all
mutants (27 of 30) and 100% of the control draw (20 of 20); with the top's
bench alone, which binds at a release, 90.0% and 90.0% (86.7% and 90% at
the release, before ``short_edges``). Coverage stayed at 99.4% of lines and
99.5% of branches.

The top's run, started once the slice's had ended, excerpt::

  PASS  slack        36 of 36 items passed, 644 s
  PASS  ir           2 of 2 items passed, 2156 s
  PASS  mutants      2 of 2 items passed, 4005 s
          note: survivor 16 (all): rtl/top/osd_apb_bridge.sv:35: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_apb_bridge.psel_q
          note: survivor 21 (all): rtl/slice/osd_edge_stepper.sv:122: u_slice_0.u_lane.u_edge_stepper.wb_pass0 stuck at 1
          note: survivor 25 (all): rtl/slice/osd_lane.sv:363: u_slice_1.u_lane.u_seg_buffer.credits_owed stuck at 1 in 'lane_busy || credits_owed', ...
          note: survivor 97 (control): rtl/top/osd_blend.sv:94: u_compositor.u_blend.busy stuck at 1
  PASS  drc          3 of 3 items passed, 7300 s
          note: the deck ran on 459 of the die's 2295 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gazipur_osd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 122 minutes, most of it in drc, which drew the release run's 459
windows again and found no violation. Its 19 figures also equal the
record's, so ``signoff.csv`` did not change at all, and the top's record now
comes from a whole run. The top caught 90% of all mutants (27 of 30) and 95%
of the control draw (19 of 20), with the survivors of the release, and
``short_edges`` did not change that. Setup slack was +18.0 ps and hold +10.2
ps (worst of all modes and corners), drop 1.52% on VDD and 1.19% on VSS,
coverage 99.5% of lines and 98.7% of branches, die area 224,277 um2 against
the goal of 224,300.

DRC seeds
---------

::

  signoff run signoff/gazipur_osd.toml --only drc --seed N -j J --out build/signoff-drc-N

==========  =====  ==========================  ========  ===========================
Draw        Jobs   Result                      Time      Markers not judged
==========  =====  ==========================  ========  ===========================
release     11     PASS, 0 violations          4,684 s   362,407 in 16 rules
seed 1      4      PASS, 0 violations          9,591 s   355,308 in 16 rules
seed 2      7      PASS, 0 violations          7,156 s   363,283 in 16 rules
seed 3      7      PASS, 0 violations          7,206 s   358,103 in 16 rules
seed 4      6      PASS, 0 violations          7,844 s   367,691 in 16 rules
==========  =====  ==========================  ========  ===========================

The release draw and seed 1 were run at ``932c66e`` and ``2041ac1``
(``release-1.0.rst``). Seeds 2 and 3 ran side by side from ``932c66e``, and
seed 4 at ``610de81`` beside the top's record run. The layouts are the same
in all.
``scripts/drc_windows.py`` places each window of each draw on the 45 x 51
grid of the die (``drc-windows.txt``, generated by it)::

  python3 scripts/drc_windows.py --die 447.552 501.12 --grid 45 51 --jobs 2 \
      --out runs/drc-windows.txt release=... seed1=... seed2=... seed3=... seed4=...

Each draw has 459 windows, and any two of them share 223 to 238. The five
draws cover 1,178 of the 2,295 windows (51.3%), and 170 windows are in all
five. The draw favours the spine: columns 19 to 25, which hold the spine
and the slices' inner edges, are covered in 317 of their 357 windows (89%),
and the 38 other columns, which hold the slices, in 861 of 1,938 (44%).
Every slice is the same GDS, so for shapes inside a slice a window over one
slice stands for the same place in the seven others. Windows were not folded
onto the slice to count that, and the slice's own run checks 46 of its 228
windows.

Not done
--------

- 1,117 windows of the top (48.7%) were never checked. Only a whole-die run
  of the deck would show them clean, and none was made.
- The release run (``--release``) was not repeated after these changes. The
  record runs compare nothing, so they show that the bars of the release
  still hold at ``610de81`` only through their verdicts.
