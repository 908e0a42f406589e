gazipur_osd: slice views on extracted wires
===========================================

Flat timing of both final netlists had read paths out of a slice up to
50 ps worse than the top's timing with the slice's views, and the flow had
covered the gap with a late derate of 1.15 on the slices' arcs (P-3 in
``doc/design_review.rst``). We traced it to the view script. It extracted
the routed slice and wrote the views at once, but the timer only sees an
extraction once it is written as SPEF and read back, and the log said so::

  [INFO LPN-0014] Timing and power see no wires until write_spef and
  read_spef bring them this extraction ...

Every view so carried pin loads only. A view written again on the same
database without wires matched the old one byte for byte apart from its
header. With the wires read back, arcs from the clock pin to the 150
outputs grew by 34 ps at least, 49 ps at the median and 140 ps at most
(``scan_out[1]``), at SS with a 5 fF load. Input pins grew from 0.5 fF to
as much as 7.6 fF on ``seg_data``, so the top had been buffering the segment
bus for loads that were too light. Neither derates, CRPR nor clock latency
made any of the gap: with all derates off it stayed at 47 ps.

One path each way, func at SS, slack in ps:

====================================================  ===========  ============  =====
Path                                                  old view     view + wires  flat
====================================================  ===========  ============  =====
``u_slice_5/wr_valid`` to the crossbar's entry data   56.1         6.0           6.8
``u_seg_relay`` to ``u_slice_3`` ``seg_data_q[54]``   143.1        19.3          23.3
====================================================  ===========  ============  =====

With wires the views read 0 to 7 ps pessimistic against flat timing at every
slice's ports, at SS and FF. These figures come from the routed layouts of
``a586b23``, timed in scratch sessions.

Fixes
-----

* ``flow/abstract.tcl`` writes the extraction as SPEF and reads it back
  before the views are written, and stops if any driver with loads has no
  wires. Run without the read-back it stopped with 37,202 such drivers; the
  31 drivers it lets through drive nothing (unused full-adder carries and
  memory read bits).
* The late derate on the slices' arcs is gone from the flow's SDC.
* With wires, the model's minimum period at the slice's clock pin rose to
  915.6 ps at SS, and sign-off's ``min_period`` check failed at every slice
  (-26.8 ps) in the first run on the new layout. The model takes that figure
  from the worst internal path with no reconvergence pessimism removed; the
  slice's own timer reads 876.5 ps with it (921.4 ps without), which is the
  slice's setup slack of +12.4 ps. The script now writes the timer's figure
  into each clock pin's ``minimum_period``.
* The ECO stage's first slack report also ran with no wires; its extraction
  now reaches the timer at once (``tools/``).

The top, rebuilt
----------------

The top was built again from synthesis on the new views. The ECO stage found
nothing to repair. Against the previous final layout:

========================  ===============  ===============
Figure                    old views        new views
========================  ===============  ===============
setup at SS, flow         +9.0 ps          +10.9 ps
hold at FF, flow          +7.2 ps          +7.1 ps
cells                     92,294           83,529
hold buffers              24,181           15,603
cell area                 13,245.0 um2     12,552.8 um2
flat setup, crossings     +6.8 ps          +66.2 ps
flat hold, crossings      +33.8 ps FF      +21.6 ps FF
========================  ===============  ===============

The old views' arcs out of a slice were too short at the fast corner as well,
so hold repair had padded paths out of the slices that were never short. A
third of the hold buffers went with them.
