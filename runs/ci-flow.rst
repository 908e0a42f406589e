CI flow of the slice
====================

``make ci-flow`` takes ``osd_slice`` from the RTL through synthesis,
floorplan, power grid, scan swap, global and detailed placement and scan
stitching, checks the placed database and proves its netlist equal to the
RTL. From a copy of the work tree without ``build/`` it passed in 47 s of
wall time at 6 threads (82 s of CPU; an earlier run took 66 s), and placed
a DEF byte for byte equal to that of the work tree, where a full rerun had
also repeated the DEF exactly.

========================== ===================================================
Check                      Result
========================== ===================================================
constraints                every query matches, ``check_setup`` clean
placement                  ``check_placement`` clean
macros                     12 fixed, inside the core, on grid, apart
supplies                   no open supply pin, ``check_power_grid`` VDD and VSS
floorplan and scan         51.7% at the start, pins, orientations, keep-outs,
                           2 chains of 2,823 and 2,824 flops
equivalence                equivalent with ``scan_en`` held at 0, the scan
                           outputs removed, 12 memories compared at their pins
========================== ===================================================

Each check was also seen to fail. A constraint on a port that does not
exist and a missing output delay each made the layout check exit 1. A
database with one bank moved onto another and one flop's VDD pin
disconnected gave six faults (placement, macro not fixed, overlap, open
supply pin, and both grids). A copy of the placed DEF with ``seg_valid``
moved to the far edge made the floorplan check exit 1, which
``make check-floorplan`` requires.
