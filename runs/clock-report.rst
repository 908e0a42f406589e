Clock report of both levels
===========================

Sign-off counts clock arrival one level at a time, and the flow's stage
reports give the top's registers only. ``make clock-report`` now measures
``core_clk`` and ``apb_clk`` across the hierarchy: the slice alone, the top
with the slices by their timing views, and both levels flat with each slice
instance's own SPEF. How it works is described in the project checks'
notes (*Project checks*, section *Clock report*). All arrivals below are in
ps, midway between early and late with the SDC's derates, in mode
``func``. The shift mode gave every group the same figures to 0.1 ps.

The run
-------

The figures come from ``make clock-report
CLOCK_COMPARE=build/clock_report/old/clock_report.json`` at ``5e97055``, on
the current final layouts (top GDS ``10f35864...``, slice ``b271528b...``;
top ``6_final.v`` ``c54e69ea...``, slice ``6_final.v`` ``f35a6f19...``).
The working tree's Makefile held uncommitted changes to the hand-off
targets at the time, which the summary flags as local changes. They do not
touch the clock report's targets. The twelve sessions took 64 s at four at
once, the flat ones 30 to 44 s and 1.9 GB each.

For the comparison we rebuilt ``cd7d364`` (before the scan chains were
ordered by clock leaf) in a clean clone inside ``build/clock_report/``
with ``make final-top THREADS=4``, about 7 minutes, and ran ``make
clock-report CLOCK_BUILD=build/clock_report/old_build/build
CLOCK_OUT=build/clock_report/old`` at ``5e97055`` on it. The rebuild gave
the figures recorded for that commit: 83,529 cells and 15,603 hold buffers
in the top, setup +10.9 ps at SS and hold +7.1 ps at FF, and 576.6 ps mean
register arrival after the top's tree stage.

Insertion delay and skew
------------------------

=========================================  ======  ======================  ======================
Group                                      Pins    SS min / mean / max     FF min / mean / max
=========================================  ======  ======================  ======================
slice alone, registers                     7,146   292.1 / 302.7 / 315.5   155.2 / 165.3 / 174.7
slice alone, memory clock pins             16      312.4 / 318.1 / 324.9   168.0 / 172.4 / 177.2
top, registers on ``core_clk``             15,758  601.2 / 615.7 / 631.8   327.4 / 342.1 / 357.7
top, registers on ``apb_clk``              85      176.3 / 177.2 / 177.8   94.7 / 95.8 / 97.5
top, slice clock pins                      8       296.0 / 298.0 / 301.0   169.1 / 175.6 / 182.4
top, slice clock pins with view latency    8       599.5 / 601.8 / 604.4   333.4 / 340.2 / 346.9
flat, the slices' registers                57,168  583.6 / 596.7 / 612.5   323.0 / 339.3 / 355.1
flat, the slices' memory clock pins        128     604.4 / 612.3 / 621.3   335.8 / 346.6 / 357.7
=========================================  ======  ======================  ======================

The skew (maximum less minimum) of the top's registers is 30.7 ps at SS and
30.2 ps at FF, with a standard deviation of 4.7 and 8.3 ps. The slice's
registers alone spread over 23.4 and 19.5 ps. Flat, one slice's registers
spread over 23.9 to 24.6 ps at SS, and the means of the eight slices lie
between 594.3 ps (``u_slice_3``) and 599.3 ps (``u_slice_4``). The flat
figures of the top's registers equal those of the top alone to 0.1 ps.

The views' latency at the slice pins, from ``min_clock_tree_path`` and
``max_clock_tree_path`` at the pins' slew, is 280.3 ps early and 327.2 ps
late at SS (150.6 and 178.6 ps at FF). Flat, the slices' registers see the
edge earlier than the top's, on average by 19.0 ps at SS (16.4 to 21.3 ps by
slice) and by 2.8 ps at FF (from 3.9 ps later in ``u_slice_4`` to 9.5 ps
earlier in ``u_slice_3``).

The top's tree
--------------

Every register of the top sits 13 to 15 cells behind ``clk`` (13.74 on
average), and the slices' clock pins 6. The first six levels are a shared
trunk of large buffers. Past the slices' tap, the registers' branches run
through seven to nine more levels of buffers and clock gates, about 40 ps
each. From the level table of ``top register core_clk`` at SS:

=====  =====  ===========  =============  ==============  ======================
Level  Cells  Clock gates  Wire in (ps)   Cell (ps)       Mean arrival at output
=====  =====  ===========  =============  ==============  ======================
1      1      0            10.8           31.5            42.3
2      1      0            12.0           37.4            91.7
3      1      0            11.7           44.1            147.5
4      2      0            9.4            48.7            205.7
5      4      1            8.3            36.2            250.2
6      4      0            1.5            42.4            294.0
7      5      0            4.9            40.2            339.1
8      8      1            2.9            33.0            375.0
9      12     1            1.2            38.5            414.8
10     23     2            1.9            36.6            453.3
11     60     39           1.3            35.0            489.6
12     88     11           2.7            39.4            531.8
13     468    0            2.9            43.8            578.5
14     187    0            3.8            43.2            580.9
15     135    0            3.1            46.7            612.9
=====  =====  ===========  =============  ==============  ======================

The last wire to the register adds 1.6 ps. Level 14 is reached by 7,089 of
the registers and level 15 by 4,592. The wire from the port to the root
buffer is 10.8 ps of the 42.3 ps at the root's output. About seven eighths
of the arrival is cell delay, spent to bring the top's registers level with
the slices' pins plus the views' latency.

The 44 ps longer tree
---------------------

The flow's stage report of the final top gives the top's registers 615.7 ps
at SS now and 572.0 ps on the rebuilt ``cd7d364``, and the clock report
gives the same two figures. Set against each other:

=============================================  ===================  ===================
Figure at SS                                   ``cd7d364``          now
=============================================  ===================  ===================
slice alone, registers, mean                   303.2                302.7
view latency at the slice pins, early / late   280.2 / 327.6        280.3 / 327.2
slice clock pins (top view), mean              260.5                298.0
tree levels in front of the slice pins         5                    6
top registers, mean                            572.0                615.7
top registers, tree levels min / mean / max    12 / 12.38 / 14      13 / 13.74 / 15
top registers, mean at FF                      323.7                342.1
flat, the slices' registers, mean              559.6                596.7
top less the slices' registers (flat)          12.4                 19.0
=============================================  ===================  ===================

The slice's own tree and its views' latency are the same in both builds,
to 0.5 ps. What changed is the top's trunk. The slices' clock pins now hang
one level deeper (six buffers instead of five) and see the edge 37.5 ps
later. The builder balances the top's registers against the pins plus the
views' latency, so every register of the top moved with them (one more
level, 43.7 ps). The trunk's first five levels reach about the same
times in both builds (256.9 ps before, 253.0 ps now, on the path to the
slices). Why the builder drew a sixth trunk level was not traced. The
comparison covers two full builds, so the slice's reordered chains and the
top's reordered chains and M7 straps all changed between them.

Interfaces
----------

Flat at SS, pooled over the eight slices. The offset is the capture
register's arrival less the launch register's, so a negative offset costs
setup and helps hold:

============  =====  =========  =====  =====  ==========  =====  =====  =========================
Interface     Bits   Top regs   Mean   Skew   Slice regs  Mean   Skew   Offset min / mean / max
============  =====  =========  =====  =====  ==========  =====  =====  =========================
segments      576    83         624.4  16.8   552         595.5  20.4   -35.9 / -30.0 / 9.0
lane writes   640    2,545      617.6  7.4    640         600.0  12.3   -16.1 / 14.5 / 23.8
bank writes   616    616        618.0  4.9    616         604.0  9.2    -18.8 / -13.7 / 15.6
reads         616    84         615.1  7.7    616         601.2  16.1   -18.2 / 9.9 / 22.6
lane status   16     24         609.6  2.5    16          605.6  5.0    1.1 / 4.0 / 7.2
reset         8      8          617.8  22.6   8           607.6  5.0    -24.9 / -10.2 / 0.8
scan          32     16         613.2  16.8   32          599.7  18.4   5.9 / 17.1 / 28.6
============  =====  =========  =====  =====  ==========  =====  =====  =========================

At FF the mean offsets are -10.1 (segments), 21.6 (lane writes), -19.5
(bank writes), -2.7 (reads), -1.6 (lane status), -1.5 (reset) and -0.2 ps
(scan), and the extremes -28.7 ps (bank writes, ``u_slice_7``) and
+33.4 ps (lane writes, ``u_slice_3``). The segment bus is launched from
the seg relay's registers, at 624.4 ps on average, into the slices'
earlier ones, so it loses 30 ps of setup at SS on every slice. The lane
writes are captured in the crossbar 14.5 ps after they are launched. On ``cd7d364`` the same offsets were
-17.2 ps (segments) and 9.3 ps (lane writes). The scan interface's top side
is the top's ``scan_in`` ports for the slices' inputs and top registers for
their outputs.

Seen to fail
------------

``make clock-report-bad`` at ``5e97055`` ran the report twice and it failed
both times, as it must. Without the SPEF of ``u_slice_5``, the flat view at
SS printed::

  clock_report: u_slice_5 has no SPEF (flat_func_slow)
  clock_report: 35753 loaded nets have no parasitics (flat_func_slow)
  clock_report FAIL

With the lane's clock gate disabled by a wrapper SDC, the slice view at FF
printed::

  clock_report: 213 tree cells pass no clock arrival (first clkbuf_0__07920_) (slice_func_fast)
  clock_report: 5269 clock pins have no arrival (first u_lane.u_accum_a.last_written[32]$_DFFE_PP_/CLK) (slice_func_fast)
  clock_report: register u_lane.u_writer.packed_levels[11]$_DFFE_PP_/CLK behind osd_slice/scan_out[1] has no clock arrival (slice_func_fast)
  clock_report FAIL

Open points
-----------

* The cause of the sixth trunk level in front of the slices was not traced.
* The report judges no figure against a limit, and it reads the SDCs of the
  working tree also when ``CLOCK_BUILD`` points at another build.
* ``seg_data[2:0]`` have no register inside the slice. In the flat view the
  walk from their unconnected hierarchical pins finds none on the top's side
  either, so the flat segments row counts 83 top registers where the top
  view counts 86.
* The views' latency is read from their tables by linear interpolation in
  the pin's slew, rise edge only. Crosstalk, CRPR and clock uncertainty are
  not part of any figure.
