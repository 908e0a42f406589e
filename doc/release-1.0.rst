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

Release commit: (set at tagging)

**Draft.** Release 1.0 has not been made: no ``--release`` run, no ``make
signoff`` from a clean clone, no tag. Since this note was written the top was
rebuilt at ``6a7f096`` (top GDS ``43c38867...``, slice GDS unchanged), and the
top's whole sign-off on that layout has not reached a verdict (README,
*Status*).

The RTL has been frozen since ``a4436c0``. The figures below belong to the
layouts that commit ``81e9325`` builds (top GDS ``11236f73...``, slice GDS
``1412287e...``), whose clock trees are of LVT buffers and whose top drives
its tree from two roots, unless a row names another run.


Verdicts
--------

A level is signed off only by a whole sign-off run that ends in SIGNOFF PASS.
On the layouts of ``81e9325`` the slice has passed its whole run, and the top
has had its timing checks only. The runs made on them so far:

* ``signoff run signoff/osd_slice.toml -j 6``, the slice's whole run, ended
  in SIGNOFF PASS with 29 checks passed and 5 not applicable (frozen,
  antenna, rebuilt, levels, faults). The files it judged are the current ones.
* ``signoff run signoff/gazipur_osd.toml --only slack,electrical,clocks -j 4
  --out build/signoff-top-timing``, the top's timing checks: slack and clocks
  passed, electrical failed, so the run ended in SIGNOFF FAIL. Its
  ``port_buffers`` item found that ``rst_n`` meets logic with no buffer
  between. The files it judged are the current ones.

The last whole runs of both levels were made on the layouts of ``e40ec66``,
the slice's at ``a3e3fa8`` and the top's at ``2d33c73``. Both ended in
SIGNOFF PASS, and so did both again in a clean clone of ``7d6a51d`` (run
record *Top: M7 straps every 5.4 um over the slices*).


Figures
-------

Each project check below ran alone into a work folder of its own, with the
command that its make target gives.

.. list-table::
   :header-rows: 1
   :widths: 26 14 34 26

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup and hold of the top, slices by their views
     - slack >= 0
     - ``func``: setup +7.1 ps at SS, hold +10.9 ps at FF. ``shift``: setup
       +4.03 ns at SS, hold +10.9 ps at FF
     - sign-off ``--only slack,electrical,clocks`` at ``81e9325``
   * - Setup and hold of the slice
     - slack >= 0
     - ``func``: setup +36.5 ps at SS, hold +14.1 ps at SS and +10.8 ps at FF.
       ``shift``: setup +3.43 ns at SS, hold +10.8 ps at FF
     - the slice's whole sign-off run at ``81e9325``
   * - Flat setup and hold, both netlists with each slice's SPEF
     - slack >= 0
     - ``func``: setup +10.0 ps at SS (in the top; +25.5 ps inside a slice,
       +68.8 ps across slice edges), hold +17.1 ps at SS and +9.6 ps at FF.
       ``shift``: setup +3.98 ns at SS
     - flat timing check at ``81e9325``
   * - Line bound (render cycles against 2N + 128 a scanline)
     - <= 100%
     - 100.00% on the workload
     - bench of the top's whole sign-off run at ``2d33c73`` (RTL)
   * - Farthest-bank overlay read
     - <= 6 cycles
     - 6 cycles for each of the 64 slice and bank pairs
     - read latency check on the final netlists at ``81e9325``
   * - Reset from an unknown state
     - no control output unknown
     - none unknown, video through unchanged after both resets and after a
       core reset alone
     - reset check on the final netlists at ``81e9325``
   * - Scan shift
     - 16 chains shift
     - 16 chains of 4,562 or 4,563 flops flushed from X without error
     - scan shift check on the final netlists at ``81e9325``
   * - SLVT share of cells
     - <= 32% a level
     - slice 3.2%, top 2.5%
     - SLVT check on the final netlists at ``81e9325``
   * - Idle standard-cell power against full load
     - <= 15%
     - 3.02%
     - power ratio check at ``2d33c73``, netlists of ``e40ec66``
   * - Static IR drop per rail
     - top 2.0%, slice 1.0%
     - slice 0.57% on VDD, 0.49% on VSS. Top 1.52% on VDD, 1.19% on VSS, at
       331.4 mW for the block
     - slice: the slice's whole run at ``81e9325``. Top: the top's whole run at
       ``2d33c73``, layouts of ``e40ec66``
   * - Mutants caught by the sign-off benches
     - >= 85% all, >= 70% control
     - slice 90% all (27 of 30), 100% control (20 of 20), with its own
       testbench as an extra bench. Top 90% all (27 of 30), 95% control
       (19 of 20)
     - slice: the slice's whole run at ``81e9325``. Top: the top's whole run at
       ``2d33c73``
   * - Lines and branches covered
     - >= 90%
     - slice 99.4% lines, 99.5% branches. Top 99.5% lines, 98.7% branches
     - slice: the slice's whole run at ``81e9325``. Top: the top's whole run at
       ``2d33c73``
   * - Standard cells at synthesis
     - 1.5 x plan (66,000 slice, 54,000 top)
     - slice 28,183, top 50,967
     - ``make signoff`` at ``7d6a51d`` (frozen RTL)
   * - Cells and hold buffers, routed
     - no limit
     - slice 34,361 (2,979 hold buffers), top 62,942 (3,663)
     - final stage reports at ``81e9325``
   * - Die area
     - goals 21,800 and 224,300 um2
     - slice 21,768 um2 (186.624 x 116.64 um), top 224,277 um2
       (447.552 x 501.12 um)
     - outlines frozen since the RTL freeze


Open items
----------

* Sign-off of the release layouts. No whole sign-off run of the top has been
  made on the layouts of ``81e9325``, and the timing checks that were run
  failed on ``rst_n``, which meets logic with no buffer between (sign-off's
  ``port_buffers`` item). The layouts of the release must mend this, and the
  top must then pass a whole run, after the slice's again if the slice's
  layout changes. Every figure
  above that names an earlier run or layout is to be replaced by those runs.
* Surviving mutants. In the slice: the inverted write clock of accumulator
  copy A, the edge stepper's write-back of a retired edge, and the lane's
  clock-gate enable held at 1 (power only). In the top: slice 0's pass-0
  write-back flag held at 1, for which no reachable case was found, and two
  clock gates held open (power only). None of these is proved equal. The
  top's fourth survivor, ``psel_q`` kept through ``presetn``, is proved to
  change no output of the APB bridge by the project's own proof, but
  sign-off still counts it.
* Hold buffers. The top holds 3,663 of them among 62,942 routed cells, down
  from 8,465 in the layouts of ``e40ec66``. The tree there had come out about
  45 ps longer after the scan chains were reordered, which was traced to the
  top's tree hanging the slices' clock pins one level deeper. The top's
  registers are balanced against those pins, so they moved with them, and
  the padding between their branches raised the derates that hold repair
  paid for. The top's tree now starts from two roots.
* Drop. The top's 1.52% on VDD against its 2.0% comes from the layouts of
  ``e40ec66``. The analysis draws each slice's current at the slice's centre
  column on its M6 pins, and how that current really spreads was not
  modelled. Power and drop rest on the memories' estimated power, and the
  top's drop on the assumed bump array.
* Eight labels that each start 38 segments on one line in the same clocks
  miss the line bound at any buffer depth (finding C-3 of the *Design
  review*).
* ``pclk`` must not be slower than 20 ns (finding C-2).
* The slice's testbench checks that the scan outputs stay low, which holds
  for the RTL only, so sign-off runs that bench on the RTL alone.
* The flow's own drop report gives the slice 2.26% against sign-off's 0.57%.
  It is not a sign-off figure. With sign-off's powers it reads 0.79%, and the
  0.22 points left over lie at the memories and were not traced.
* No test patterns were generated and no fault coverage was measured, and the
  block has no memory built-in self-test.
