gazipur-osd release 1.0
=======================

Release 1.0 is the hard block ``gazipur_osd``, the label and glyph overlay
engine of one 8K output head, built in ASAP7 for 1.125 GHz at SS (0.63 V,
100 C). It has two levels. Eight hardened slices (``osd_slice``) each hold
one raster lane and eight overlay banks, and the top places them in two
columns around a spine that holds the segment intake, the write crossbar,
the compositor, the register file and the APB bridge. The chip team receives
the block's GDS, LEF, Liberty views at SS, FF and TT, the netlists and SPEF
of both levels and the SDC of the modes ``func`` and ``shift``, which ``make
handoff`` writes (*gazipur-osd integration notes*, section *Hand-off views*).

Release commit: ``932c66e``, tag ``v1.0``.

The RTL has been frozen since ``a4436c0``. The layouts are those of
``6a7f096``: slice GDS md5 ``1412287ed5b7d38afb1d59bd788f1bbf``, top GDS
``43c3886709c42b2d2eea9c95bf10c314``. Both were built again from an empty
build folder, in a clone, with the same bytes.


Verdicts
--------

In a clone whose build folder started empty, at ``932c66e``::

  make signoff THREADS=6 SIGNOFF_THREADS=11 SIGNOFF_ARGS="--release"

- ``osd_slice``: **SIGNOFF PASS**, 29 checks passed, 5 not applicable
  (frozen, antenna, rebuilt, levels, faults), the release bars applied and
  every recorded figure within 2% of ``runs/signoff.csv``.
- ``gazipur_osd``: **SIGNOFF PASS**, 30 checks passed, 4 not applicable (frozen, antenna, rebuilt, faults).
- The project's own checks on the final netlists all passed in this run:
  flat timing, scan shift, reset from X, read latency, SLVT share and the
  idle power ratio (2.86%). The target ended without error.

The clone had been made at ``2041ac1`` and its layouts built there; it was
brought forward to ``932c66e``, which changes only the record, the README
and the test sequence, and every stage kept its results, since none of its
inputs had changed. The record that the release compares with was written
in that clone by the slice's whole run with ``--record`` and by the top's
checks that give the recorded figures. All of it is in the run record
*Sign-off again, and release 1.0* (``runs/release-1.0.rst``).


Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 26 14 34 26

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup and hold of the slice
     - slack >= 0
     - ``func``: setup +36.5 ps at SS, +134.3 at TT, +175.3 at FF; hold
       +14.1 ps at SS, +13.4 at TT, +10.8 at FF. ``shift``: setup +3.43 ns
       at SS, hold as ``func``
     - the slice's release run
   * - Setup and hold of the top, slices by their views
     - slack >= 0
     - ``func``: setup +18.0 ps at SS, +119.1 at TT, +168.1 at FF; hold
       +32.8 ps at SS, +19.0 at TT, +10.2 at FF. ``shift``: setup +4.06 ns
       at SS, hold as ``func``
     - the top's release run
   * - Flat setup and hold, both netlists with each slice's SPEF
     - slack >= 0
     - ``func``: setup +25.5 ps at SS (inside a slice; +26.8 ps in the top,
       +74.5 ps across slice edges), +164.4 ps at FF; hold +17.1 ps at SS,
       +9.6 ps at FF. ``shift``: setup +4.00 ns at SS
     - flat timing of ``make signoff`` in the clone at ``2041ac1``
   * - Line bound (render cycles against 2N + 128 a scanline)
     - <= 100%
     - 100.00% on the workload
     - bench of both release runs (RTL)
   * - Farthest-bank overlay read
     - <= 6 cycles
     - 6 cycles for each of the 64 slice and bank pairs
     - read latency check on the final netlists
   * - Reset from an unknown state
     - no control output unknown
     - none unknown; ``vin_ready`` 39 clocks after both resets, 44 after a
       core reset alone; video through unchanged
     - reset check on the final netlists
   * - Scan shift
     - 16 chains shift
     - 16 chains of 4,562 or 4,563 flops (73,003 in all) flushed from X
       without error
     - scan shift check on the final netlists
   * - SLVT share of cells
     - <= 32% a level
     - slice 3.2%, top 6.5%
     - SLVT check on the final netlists
   * - Idle standard-cell power against full load
     - <= 15%
     - 2.86%
     - power ratio check on the final netlists
   * - Power at TT on the workload
     - no limit
     - slice 39.16 mW, block 330.75 mW (estimates: the memories' power is
       estimated, and their timing views are typical only)
     - the release runs
   * - Static IR drop per rail
     - top 2.0%, slice 1.0%
     - slice 0.57% on VDD, 0.49% on VSS. Top 1.52% on VDD (10.6 mV at ``u_slice_4``), 1.19% on VSS
     - the release runs
   * - Mutants caught by the sign-off benches
     - >= 85% all, >= 70% control
     - slice 86.7% all (26 of 30), 90% control (18 of 20) with the top's
       bench alone, which binds at a release (90% and 100% with its own
       testbench). Top 90% all (27 of 30), 95% control (19 of 20)
     - the release runs
   * - Lines and branches covered
     - >= 90%
     - slice 99.4% lines, 99.5% branches. Top 99.5% lines, 98.7% branches
     - the release runs
   * - DRC
     - no violation
     - none: slice on 46 of its 228 windows; top on 459 of its 2,295 and
       on the 459 drawn by ``--seed 1``, 233 of them in both, 685 windows
       (29.8%) in all
     - the release runs; the top's drc with ``--seed 1``
   * - Die area
     - goals 21,800 and 224,300 um2
     - slice 21,768 um2 (186.624 x 116.64 um), top 224,277 um2
       (447.552 x 501.12 um)
     - the release runs
   * - Standard cells at synthesis
     - 1.5 x plan (66,000 slice, 54,000 top)
     - slice 28,183, top 50,967
     - the release runs


Open items
----------

* DRC of the top over the whole die. Sign-off's drc draws a fifth of the
  top's 2,295 windows of 10 um. The release run's draw and ``--seed 1``
  found nothing on 685 of them, 29.8% (233 lie in both draws;
  ``runs/drc-windows.txt``). The three other seeds asked for were not run to the end: one seed took 2 hours 40
  minutes at four jobs beside other runs, and seed 3 was stopped after about
  50 windows to give the release runs the cores. Its windows are not counted.
* The top's record in ``runs/signoff.csv`` was written by a run of the
  checks that give the recorded figures (and its power check again, after
  the slice's run), not by a whole run with ``--record``. The whole run of
  the top is the release run, which compared its figures with that record.
* Surviving mutants. Sign-off still counts them, since its benches bind no
  probe inside the design. With the top's bench alone the slice keeps 12
  (accumulator copy A's write clock inverted), 13 (the lane's clock gate
  enable held at 1), 20 (a bit of a carry store entry read as 0), 32 (the
  edge stepper writing back a retired edge) and control mutants 104 and 107
  (the sequencer's end of label); its own testbench catches 20, 104 and
  107, and no test of the top's bench was written for them. The top keeps
  16 (``psel_q`` through reset), 21 (slice 0's pass-0 flag held at 1), 25
  (slice 1's lane clock enable held by ``credits_owed``) and 97 (the blend
  stage's clock enable held). The project's probes fail on bad inputs of
  the clock gate kind (12, 13, 25, 97), and its proofs show that 16, 21 and
  32 change no output (``runs/mutant-survivors.rst``); the probes were not
  run on the mutants themselves.
* The top's drop is 1.52% on VDD against its 2.0% (10.6 mV at ``u_slice_4``). The analysis draws each slice's
  current at the slice's centre column on its M6 pins, and how a slice's
  current really spreads was not modelled. Power and drop rest on the
  memories' estimated power, and the top's drop on the assumed bump array
  (``doc/spec.rst``). The memories' timing views are typical only, so paths
  through them are estimates.
* Eight labels that each start 38 segments on one line in the same clocks
  miss the line bound at any buffer depth (C-3). The lane buffers new
  segments in 32 flip-flop entries (about 950 um2 a slice), where the plan's
  way, through the edge list's free entries, would need none.
* ``pclk`` must not be slower than 20 ns (C-2). At 22 ns and slower, a write
  cut by the shortest core reset can land behind a PSLVERR; the bridge's
  testbench shows it with ``+pclk_limit_ns=22``. No view carries this limit.
* The slice's own testbench requires the scan outputs to stand still while
  the slice is idle. That holds for the RTL and should for the final
  netlist, but it has not been run on the final netlist: sign-off's
  gate-level check runs the top's bench only.
* The stock flow's final report gives the slice a drop of 2.26% against
  its 1.0% share, where sign-off's reads 0.57%. That report is not a
  sign-off figure (``runs/slice-drop-trace.rst``); 0.22 points of the
  difference, at the memories, were not traced.
* The top's clock tree: the builder still pads the branches of the smaller
  clock gates against the compositor's main gate, and the global-route
  step's design-rule repair adds about 10,000 buffers that were not traced
  (``runs/clock-tree-roots.rst``).
* CI: its last run took 1,990 s (33 minutes) at four threads on a machine
  busy with the release runs, against 1,041 s for the run before. It was not
  timed on an idle machine with the two new steps (about 40 s between them).
* No test patterns were generated and no fault coverage was measured, and
  the block has no memory built-in self-test.
