Segment bus, line bound and the output register
===============================================

Three changes followed the first runs of the testbench's workload and the
first placement of the top.

Line bound
----------

The workload run measured 101.98% of the line bound. Every lane met
2N + 128 exactly when its label was sent alone, but the eight text labels
start up to 38 new segments on one line, often in the same clocks, and the
lanes share one beat a clock of the stream. With eight entries in a lane's
input buffer, lane 0's pass 0 of line 4 took 62 clocks for 26 new segments.
A scratch model of the stream (not kept in the repository), fed the text
labels' per-line counts from ``tests/cases/lines.hex`` and ``labels.hex``,
gave for a stream that paces each beat to its lane:

============== ===========================
Buffer depth   Worst label, % of its bound
============== ===========================
8              101.5
16             100.8
24             100.7
32             100.0
============== ===========================

The buffer and the intake's credits went to 32, and the workload now sends
each beat about a line ahead of its lane. One label still ran a clock long
where several lanes finished together: the lane waited for its write
credits to come back through a busy crossbar before it dropped busy. It now
ends once its last word has left, since the crossbar takes every word that
holds a credit. The workload then read 100.00%, with a fixed latency of 13
clocks (17 before).

Segment bus at the top
----------------------

The first placement missed setup by 70.6 ps on the segment bus, which runs
from the intake's output registers by the stream's ports at the south edge
to all eight slices, up to 400 um away, through about ten buffers. A
register stage at the spine centre (``u_seg_relay``) was added. Its cells
were first placed beside the intake all the same (mean y = 82 um), so the
bus still missed by 90.6 ps::

  u_slice_0/seg_data[40] (osd_slice)    719.0  809.6  -90.6 (VIOLATED)

A region 40 um tall at the spine centre now holds them. It took effect only
once it was filled after the scan swap, which makes every flop anew and had
dropped them from the region (mean y = 76 um, -151.9 ps). With the region
filled after the swap they stand at y = 232 um and the bus meets.

Video output register
---------------------

``vout_ready`` arrives 444 ps into the cycle at the north edge and selected
between two prepared values for all 122 bits of the output register::

  u_compositor.u_video_out.vout_data[69]$_DFFE_PP_/D  838.4  858.4  -20.0 (VIOLATED)

The register now loads through its own clock gate, enabled when its beat is
taken or it is empty, so ``vout_ready`` drives one gate enable.

================================= ========== ========== ==========
Top, placed at SS                 WNS (ps)   TNS (ps)   Hold (ps)
================================= ========== ========== ==========
first placement                   -70.6      -113.5     28.7
register stage, no region         -90.6      -358.2     13.4
region filled after the swap      +29.1      0.0        23.7
================================= ========== ========== ==========

Timing here is at placement with ideal clocks; the clock tree, timing
repair and routing were not run.

A later run from a clean clone (``feb1681``) placed the top at -10.0 ps on a
single endpoint, in the compositor's blend: a carry through eight full adders
of ``osd_blend_channel`` from ``x_coverage[12]``, whose register drives 12
loads. It met with 0.1 ps in an earlier run, so it moves with placement;
timing repair after the clock tree has not run on it yet.
