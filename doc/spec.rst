gazipur-osd specification
=========================

gazipur-osd draws text labels over a video stream. Firmware sends each label as
straight segments flattened from glyph outlines, one of eight lanes rasterizes
it into an overlay memory of 4-bit coverage, and the compositor blends that
memory into 8Kp60 video at four pixels a clock. The layer order is video, label
panel, glyphs, and a label's panel can be opaque or clear, as in *Research and
Design of the OSD System in a Video Format Conversion Chip*, sections 2.3.1 and
2.3.3.

The block is built in ASAP7 for 1.125 GHz (888.8 ps) at the slow corner (SS,
0.63 V, 100 C). It has 96 SRAM macros and 276,431 standard cells at
synthesis, against 194,000 in the plan, and 337,830 once routed with its
clock trees and hold buffers (section *Levels and units*). Ports, formats,
protocols and registers are specified in *gazipur-osd interface*. What the
chip team must provide is in *gazipur-osd integration notes*.

As an example, firmware draws "OSD" into box 3, which is 512 x 28 pixels. It
flattens the outlines into segments, sorts them by start scanline and sends
them with TDEST = 3, TUSER on the first beat and TLAST on the last. The intake
binds box 3 to the lowest idle lane, say the lane of slice 0. With 16 live
edges on a line the lane spends 2 x 16 + 128 = 160 clocks on it, so the 28
lines take about 4,500 clocks (4 us). The lane writes 28 x 32 overlay words
from word 2,688 through the spine. Once BOX_CTRL_3 is enabled, the compositor
shows the label from the next frame on.

The figures in this document are planning estimates unless they are marked as
measured. Measured figures are kept in ``runs/`` and in the README.


Levels and units
----------------

The top level ``gazipur_osd`` holds the spine logic and eight copies of the
hardened slice ``osd_slice`` (``u_slice_0`` to ``u_slice_7``). Each slice holds
one lane and eight overlay banks, so all 96 SRAMs are inside the slices. The
plan gave 22,000 cells a slice and 18,000 at the top, 194,000 in all. The
slice's split below is the planning estimate. Hold buffers on macro inputs,
which can add about 5,000 cells a slice after clock tree synthesis, are not
counted. Synthesis of the frozen RTL (``a4436c0``) in ``make signoff`` at
``7d6a51d`` gives 28,183 standard cells a slice (7,146 registers) and 50,967
at the top (15,843 registers), 276,431 in all. The final layouts that commit
``81e9325`` builds, with clock trees of LVT buffers and the top's tree behind
two roots, hold 34,361 cells a slice and 62,942 at the top, 337,830 in all,
of which 2,979 a slice and 3,663 at the top are hold buffers (final stage
reports). These counts leave out taps, fillers and decaps. The layouts of
``e40ec66`` before them held 34,947 and 76,711 cells, with 3,454 and 8,465
hold buffers.

===================================  ======  ==========================
``osd_slice`` unit                   Cells   Main storage
===================================  ======  ==========================
segment input buffer                 1,200   32 beats of 62 bits
edge stepping and pass control       2,600   edge list, two 64x64 files
crossing engines A and B             1,800
accumulator update with forwarding   3,200   two 128x64 files
carry store                          5,000   127 x 16 flops
resolve and write packing            2,600
port registers                       800
bank-write buffer, bank controllers  4,200   eight 256x64 banks
clock gates and reset                600
slice total                          22,000
===================================  ======  ==========================

==================================  ===========================================================
``gazipur_osd`` unit                Main storage
==================================  ===========================================================
port registers and read network     video and stream port registers, read return
segment intake and dispatch         skid buffer, lane and box state
write crossbar                      8 x 4 entries of 78 bits
compositor                          active box set, two words a box, delay line, blend pipeline
register file                       18 x 92 bits of box registers, flags, counters
APB bridge, reset and scan control  handshake, synchronizers, stretch counter
==================================  ===========================================================

The first synthesis (``runs/first-synthesis.rst``, ``f4277cd``) gave the slice
22,417 cells (3,450 um2), close to the plan, and the top 49,870 cells
(7,972 um2) with 15,129 registers, almost three times the plan. Most of the
top's registers are in the compositor (its word store, active box set, blend
pipeline and video delay), then in the crossbar's buffers and the register
file. The block then came to about 8 x 22,900 + 49,900 = 233,000 cells. The
frozen RTL gives 8 x 28,183 + 50,967 = 276,431 at synthesis.

The lane takes ``CROSSINGS_PER_CLOCK`` (K) crossings a clock, and K = 2 is the
only value this specification supports. Each accumulator copy is a 1R1W file
that takes one update a clock, so K engines need K copies. K = 1 would leave
copy B unused and make a line cost 4N + 128. K = 3 or 4 would need a third and
fourth 128x64 copy and a third and fourth edge-list read, which the floorplan
does not hold.


Memories
--------

====================  ======================  =====  =============  =========  =====
Memory                Macro                   Ports  Size (um)      Per slice  Total
====================  ======================  =====  =============  =========  =====
Edge list, A and B    ``fakeregfile_64x64``   1R1W   8.36 x 28.0    2          16
Accumulator, A and B  ``fakeregfile_128x64``  1R1W   8.36 x 33.6    2          16
Overlay banks 0 to 7  ``fakeram_256x64``      1RW    16.72 x 42.0   8          64
====================  ======================  =====  =============  =========  =====

The macro area of a slice is 2 x 234.1 + 2 x 280.9 + 8 x 702.2 = 6,648 um2, and
53,183 um2 for the block. Every macro is reached through a wrapper in
``rtl/lib`` (``osd_rf_64x64``, ``osd_rf_128x64``, ``osd_ram_256x64``) with a
one-cycle synchronous read. The register files' write masks are tied to all
ones and both their clock pins are driven by the same clock. In every macro a
read and a write of one address at the same edge return the old word. The kit
gives
these macros a typical timing view only, so every timing, power and IR-drop
figure that rests on them is an estimate.

The 64 banks hold 64 x 256 = 16,384 words of sixteen 4-bit pixels, which is
exactly the 18 boxes: sixteen of 512 x 28 pixels (896 words each) and two of
512 x 32 (1,024 words each).


Clocks and modes
----------------

============  ========  ========  =========  ====================================
SDC name      Port      ``func``  ``shift``  Clocks
============  ========  ========  =========  ====================================
``core_clk``  ``clk``   888.8 ps  10 ns      everything but the APB bridge
``apb_clk``   ``pclk``  10 ns     10 ns      APB bridge, asynchronous in ``func``
============  ========  ========  =========  ====================================

Setup uncertainty is 3% of the period (26.7 ps on ``core_clk`` in ``func``,
300 ps at 10 ns) and hold uncertainty is 8 ps. On-chip variation is a 5%
derate, early and late, on cells and nets, and 10% on the memories because
they have a typical view only. Timing is signed off at the slow corner (SS,
0.63 V, 100 C, maximum RC) and the fast corner (FF, 0.77 V, 0 C, minimum RC),
per slice and flat across both levels. Power and IR drop are taken at the
typical corner (TT, 0.7 V, 25 C).

In ``shift``, ``scan_en`` is 1 and both clocks come from their ports at 10 ns.
The tester drives them from one source, so the constraints do not declare them
asynchronous in this mode and the single scan step from ``core_clk`` flops to
``apb_clk`` flops is timed like any shift path. In ``func``, ``scan_en`` is
left free in the constraints, so that the flow also times and repairs the scan
paths at the functional period.

Three signals cross between the clocks, each through a two-flop synchronizer:
the bridge's request into ``core_clk``, the register file's acknowledge into
``apb_clk``, and the core reset level into ``apb_clk``. The bridge's address,
data and direction registers and the register file's read data are held still
by the handshake whenever they are sampled. Every crossing path, in either
direction, is bounded to one core period and carries no hold check.

A slice has one clock, ``core_clk`` on its ``clk`` pin. Its clock pin is at the
middle of its spine edge, and its clock gates stand next to it.

Both levels build their clock trees of LVT buffers. Each memory of a slice
gets a leaf buffer of its own beside the tree's leaf nearest to its clock
pins, since one memory clock pin loads as much as some 40 registers. The top
drives its tree from two root buffers beside the clock port, one for the
eight slices' clock pins and one for the top's own registers. The top's
registers must see the edge with the slices' registers, some 230 ps after
the slices' clock pins, and behind their own root that delay is spent above
their first split rather than between their branches. In the layouts of
``81e9325`` (``make clock-report``, mode ``func``, mean arrival between early
and late) the edge reaches:

===========================================  =========  ================  ================
Sinks                                        Pins       SS (ps)           FF (ps)
===========================================  =========  ================  ================
a slice's registers, slice alone             7,146      232.8 to 250.9    134.8 to 150.9
a slice's memory clock pins, slice alone     16         244.2 to 252.8    144.4 to 151.8
the slices' clock pins, six buffers deep     8          226.5 to 231.6    149.8 to 155.7
the top's registers, 13 to 16 cells deep     15,758     450.4 to 480.5    273.1 to 298.6
the slices' registers, flat                  57,168     445.9 to 468.4    279.2 to 301.1
the APB registers on ``apb_clk``             85         125.2 to 127.2    75.3 to 77.1
===========================================  =========  ================  ================

The mean of the top's registers is 463.5 ps at SS, and the slices' registers
see the edge 6.7 ps earlier on average. In the layouts of ``e40ec66``, whose
single tree served the slices' pins and the top's registers alike, these
means were 615.7 ps for the top's registers and 298.0 ps for the slices'
pins.


Resets
------

``rst_n`` resets the core domain. It is asserted asynchronously into the core
reset synchronizer, and the synchronized reset is then held for 40 more core
clocks by a stretch counter, however short the pulse on ``rst_n``. Each spine
unit and each slice gets its own copy of the internal reset from a register,
and uses it synchronously, because no ASAP7 scan flop has an asynchronous
reset. Only the flops of the reset synchronizers have one. The reset registers
are equal by design and are kept apart in synthesis, because each is placed
near its unit. Every clock gate is open while the internal reset is asserted,
so that gated registers see reset edges.

``presetn`` resets the APB domain through a ``pclk`` reset synchronizer in the
same way, without a stretch.

Release 1.1 brings the core reset to the APB domain as a level that the core
holds up until the APB domain has seen it. A flag in the core domain rises
with the core reset, and a two-flop ``pclk`` synchronizer brings it to the
bridge. One ``pclk`` edge later a register takes the synchronizer's output,
and a two-flop ``clk`` synchronizer brings that copy back. The copy leaves a
``pclk`` edge behind the bridge's own, so that a request the bridge raised on
the edge where the level rose has been dropped before the core can see the
copy. The flag falls once the core reset has ended and the copy of its rise
has come back. It rises only while the copy reads low, so that a copy still
high from the last reset is never taken for the answer to a new one. A core
reset that comes while the copy is high is kept until the copy has fallen,
and then raises the flag.

The core never waits for ``pclk``. Only the register file does: while the
flag is up or a reset is kept it takes no request from the bridge, and after
that, as after its own reset, none before it has seen the request low. The
bridge ends with PSLVERR every access in which it saw the level, at any
``pclk`` edge from the setup phase on, even if the level has fallen by the
time the access phase comes.

So for any ``pclk`` period from 10 ns up, with no upper limit, at any phase
against ``clk``, an APB access that overlaps a core reset, from its setup
phase to its PREADY, either completes before the reset with OKAY and its
effect, or ends with PSLVERR and has no effect on the register file. No access
hangs, and no write lands behind a PSLVERR. While ``pclk`` runs, such an
access ends at most four ``pclk`` cycles and two ``clk`` cycles after
``rst_n`` falls, or after its setup phase if that is later. The two ``clk``
cycles are the flag's delay, which rises at the second ``clk`` edge after the
fall, so a ``pclk`` edge within them misses it. It takes up to six ``pclk``
cycles and two ``clk`` cycles when the reset begins less than eight ``pclk``
cycles after an earlier one ended, because the copy of the earlier one must
fall first. An access whose setup phase begins up to four ``pclk`` cycles
after the core reset ends may also end with PSLVERR (eight after a reset close
behind another), and then has no effect either. A core reset that came while
``presetn`` was asserted, or whose handshake a ``presetn`` pulse cut, counts
for these bounds as ending four ``pclk`` cycles after ``presetn`` rises. These
bounds in ``pclk`` cycles hold while ``clk`` runs at least twice as fast as
``pclk``.

The ``pclk`` synchronizer of the level is cleared by the APB reset. While
``presetn`` is asserted the copy reads low, and a flag that rises waits for
the release. With ``pclk`` stopped the flag stays up and the register file
takes no request. A stopped ``pclk``, or ``presetn`` held low, never holds the
video path or the lanes in reset. In a four-state simulation from X the flag
and its copy become known only once both resets have been asserted at the
same time, because each side's value comes from the other's. With separate
pulses at power-up they stay X, which silicon does not show. The bridge's unit
testbench shows the rest at ``pclk`` periods of 10, 15, 20, 22, 30, 50, 100
and 1,000 ns (``+test=limits``), and fails on release 1.0's RTL at each of
them. Release 1.0 had only the plain two-flop synchronizer of the core reset
level, which could see the shortest reset late or miss it, so it needed a
``pclk`` of 20 ns or less.

``seg_tready`` and ``vin_ready`` are 0 from the moment ``rst_n`` falls until
the spine units leave reset, so the block takes no beat that the reset then
loses, and a beat offered meanwhile waits. The units' own resets come from
registers and reach their ready flops only at the third ``clk`` edge after the
fall, so each ready is ANDed with a port enable that the reset control drives
low from the reset synchronizer's output, which is cleared at once, and from
the stretch register. The enable rises with the stretch's end, a clock before
the units leave reset, and their ready flops rise a clock after that. A unit
takes a beat only while its port's ready is 1. ``vout_valid`` falls at the
third ``clk`` edge after the fall. Until then it offers only beats computed
before the reset, and the receiver may take them as usual. After ``rst_n``
rises the spine units leave reset 43 ``clk`` edges later and the slices one
edge after them. An access whose PREADY is already 1 when ``presetn`` falls
completes at the first ``pclk`` edge after the fall. After that edge, and
while ``presetn`` is asserted, no access completes.

A reset of one domain leaves the other running:

=========================  =========================================  ===================================
Part                       ``rst_n`` alone                            ``presetn`` alone
=========================  =========================================  ===================================
Core registers             reset, boxes disabled, flags and counts 0  run on
SRAM contents              kept, then each lane clears its             untouched
                           accumulators and carry store (128
                           clocks, ``lane_busy`` = 1)
Segment stream             ``seg_tready`` = 0, every box closed        runs on
                           afterwards
Video                      ``vin_ready`` = 0, ``vout_valid`` = 0,      runs on
                           the frame in flight is cut, video then
                           passes unchanged until boxes are enabled
APB                        access ends with PSLVERR = 1, no effect     PREADY = 0, no access completes
After release              the core takes a request only once the      the bridge loads a new access only
                           bridge has seen the reset and the request   once it sees the acknowledge low
                           has been seen low
=========================  =========================================  ===================================

For up to four ``pclk`` cycles after the core leaves reset, accesses still
end with PSLVERR, until the bridge's copy of the reset level has fallen. An access that
the core has taken before ``presetn`` falls is completed in the core but never
acknowledged on APB.


Data flow
---------

Segment intake and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream port registers every beat into a two-entry skid buffer. Each clock
the intake looks at the oldest beat and forwards it, drops it, or holds it,
following the per-box rules of *gazipur-osd interface* (section *Segment
stream*). A label's first beat binds its box to the lowest-numbered idle lane.
The intake counts a lane as engaged from that clock until the label is closed,
every credit of the lane is back and the lane's ``lane_busy`` has been seen
low for three clocks. The margin covers a lane whose busy flag rises a few
clocks after the first beat was sent. The box is held for as long as its lane
is engaged, so a second label for the box waits and always finishes last.

Forwarded beats go up the spine on one 64-bit segment bus (``seg_data``,
``seg_last``, ``seg_box``) with a valid for each lane. A beat accepted at the
port at edge n is on the bus after edge n + 1 when nothing is ahead of it. The
intake holds 32 credits a lane, one per entry of the lane's input buffer, and
sends at most one beat a clock. The buffer holds 32 segments, so a stream
that sends each beat about a line ahead of its lane fills most lines' new
segments during the line before, while other lanes take their own bursts. With
8 entries the workload of eight text labels (up to 38 new segments on one line)
reached 101.7% of the line bound, and with 32 it meets it. The buffer costs
about 950 um2 of a slice's cells. Note that no buffer depth serves every case:
eight labels that each start 38 segments on the same line in the same clocks
need 304 beats of the one-beat-a-clock stream within about 38 clocks, so each
label takes up to about 270 clocks longer than the bound (304 beats at one a
clock where 38 clocks were due). Beats that cannot be forwarded stall the
stream behind them.

The stream cannot deadlock. A lane that waits for beats has emptied its buffer,
so it holds all its credits, and a lane without credits is busy with passes or
a resolve that end without new beats. The intake never waits for a lane that
only a later beat can free. A first beat that finds all eight lanes on open
labels is dropped with its label, and a segment past a lane's 128 live edges is
dropped by the lane.

Lane
~~~~

The lane renders a label line by line, from line 0 to line H - 1 of its box
(H = 28 for boxes 0 to 15, 32 for boxes 16 and 17). A scanline is split into
four subscanlines, and subscanline s covers y from s/4 to (s + 1)/4. A line is
two passes over the edges that are live on it and a resolve pass:

* Pass 0 reads the edges kept from earlier lines and then takes the line's new
  segments straight from the input buffer. Engine A makes each edge's crossing
  on subscanline 4L into accumulator copy A, and engine B the one on 4L + 1
  into copy B. Each edge is written back in place with x stepped by two slopes,
  and each new segment goes into the next free entry.
* Pass 1 reads every live edge again and makes the crossings on 4L + 2 and
  4L + 3 in the same way. It writes the edges back compacted from entry 0 and
  leaves out those whose last subscanline is on line L.
* The resolve reads word k of both copies and carry entry k each clock
  (k = 0 to 127), adds them, prefix-sums along the line, writes zeros back and
  packs four words into one 16-pixel overlay word for the write port.

The accumulator holds 512 signed 16-bit sums, four pixels to a 64-bit word. Its
read-modify-write is one cycle on the registered read data of the file, with
forwarding from a register of the last write data when consecutive updates hit
one word. That covers both engines on their own copies, the first resolve words
after the last crossings of a line, and the first crossings of the next line
after the resolve's zero writes. When the second pixel of a crossing opens the
next word, its share goes to the carry store, 127 entries of 16 bits in flops
(entry 0 is never used). Both engines can carry into the same entry in one
clock, and the two shares are then added before they enter the entry through
its one port. The carry store's update completes within a clock, so it needs no
forwarding.

Pass 1 reads entry i N clocks after pass 0 read it. With N = 1 the entry is
taken from the write-back register, with N = 2 from a second register that
holds the write-back data one clock longer, and from N = 3 on from the file.
The register files return the old word when a word is read on the edge that
writes it, so the lane never uses such a read.

The edge list has room for 128 edges in its two 64-entry files (entries 0 to 63
in half A, 64 to 127 in half B), so a line with at most 64 edges uses half A
only. Entries are valid by count only. Segments starting on a line are entered
in arrival order, and one that would make the line's live count exceed 128 is
dropped with a ``lane_overflow`` pulse.

The SRAMs keep their contents through reset. After a core reset each lane
writes zeros through all 128 words of both accumulator copies and clears the
carry store, with ``lane_busy`` = 1 and no ``seg_ready`` credit returned until
it is done. Beats that arrive meanwhile are kept in the input buffer. The edge
list needs no clear.

The lane's pipeline has an issue stage (S0) and stages S1 to S3 for the
crossings, then R4 to R6 for the resolve and an output register:

=====  ========================================================================
Stage  Work
=====  ========================================================================
S0     choose the operation, present the edge-list read, pop a new segment,
       reserve a write credit for every fourth resolve word
S1     take the edge from the file, the buffer or the write-back registers,
       decide the two crossings, step x
S2     write the edge back, find each engine's word, shares and carry entry,
       present the accumulator read
S3     read-modify-write of both copies and the carry store, or the resolve's
       read with zero write-back
R4     carry added, prefix sums within the word
R5     running sum of the line added
R6     coverage of four pixels, packed into the overlay word
=====  ========================================================================

An overlay word leaves on ``wr_`` seven clocks after its fourth resolve word
is issued. The planned critical path is in S3: register-file read data, the
forwarding multiplexer and a 16-bit add.

Segment fields and number formats
"""""""""""""""""""""""""""""""""

The bit layout of a segment is given in *gazipur-osd interface* (section
*Segment format*). Its coordinates are relative to the box, with pixel p
covering x from p to p + 1 and subscanlines numbered 0 to 4H - 1 from the top.

==========================  ============  ======================================================
Quantity                    Format        Meaning
==========================  ============  ======================================================
x0 (segment)                Q10.14, 24 b  x at the middle of subscanline y0, -512 to +512 px
slope                       Q8.14, 22 b   dx between consecutive subscanline middles, below
                                          128 px in magnitude
x (edge-list entry)         Q16.14, 30 b  x at the middle of the next even subscanline it is
                                          read for, never overflows (at most 127 steps)
y0, y1                      unsigned 7 b  first and last subscanline, inclusive
fraction f                  6 b           x within its pixel, truncated to 1/64 px
pixel sum                   16 b signed   coverage in 1/64 px x subscanline, wrapping, a full
                                          pixel is 256
coverage                    4 b           0 to 15 in the overlay
==========================  ============  ======================================================

All signed quantities are two's complement. Segments store their end points
top to bottom (y0 <= y1), and ``dir`` keeps the direction of the contour: 1
adds +1 to the winding, 0 adds -1. The interface states how empty and clipped
segments are taken.

Crossings and coverage
""""""""""""""""""""""

The x of an edge at subscanline s (y0 <= s <= y1) is x_s = x0 + (s - y0) x
slope, computed by repeated addition of slopes and equal to the exact integer
result. With X = x_s in units of 2^-14 px and w = +1 or -1 from ``dir``::

    p = X >>> 14               (pixel, floor)
    f = (X >> 8) & 63          (fraction, 6 bits)
    p < 0:        pixel 0 += 64 w
    0 <= p <= 511: pixel p += w (64 - f), and if p < 511, pixel p + 1 += w f
    p > 511:      nothing

Each pixel's sum adds all crossings on the line's four subscanlines, in 16-bit
arithmetic that wraps, so their order does not matter. The resolve turns the
sums into coverage::

    S = sum of pixels 0 to p, 16 bits, read as signed
    c = min(|S|, 256)
    coverage = (15 c + 128) >> 8

For example, a left edge standing upright at x = 10.25 (``dir`` = 1) has
p = 10 and f = 16 on every subscanline. Pixel 10 gets 4 x 48 = 192 and pixel 11
gets 4 x 16 = 64. The prefix sums are 192 at pixel 10 (coverage 11, which is
0.75 x 15 = 11.25 rounded) and 256 from pixel 11 on (coverage 15).

The coverage rule is ``min(|S|, 1)`` of a pixel's area. This equals the nonzero
winding rule where contours do not overlap, which is why the interface
requires outlines flattened without overlaps. A hole must wind against its
outer contour, so that its sums cancel to zero. Two contours of one direction
that share an edge instead give winding 2 and are drawn as fully covered.

Accuracy of the two-pixel split
"""""""""""""""""""""""""""""""

A crossing puts the coverage of its subscanline on two pixels, split at the x
of the subscanline's middle, as if the edge stood upright there. For an edge
that stays within one pixel column over the subscanline this is the exact
area, up to the 6-bit fraction (at most 1/64 of a pixel on a line, a quarter
of a coverage level). An edge steeper than one pixel a subscanline (4 pixels a
scanline) crosses at most one pixel border inside a subscanline. The pair's
total is still exact, and at most s/32 of a pixel moves between the two
pixels, where s is the slope in pixels a subscanline. That is under half a
coverage level. A flatter edge sweeps several pixels in
one subscanline, and the coverage of that sweep lands on the two pixels around
its middle. The error then grows with the slope toward one eighth of a pixel
(1.9 levels) for a nearly horizontal edge, at the tops and bottoms of glyphs.
The measured error against an exact-area rendering, including the rounding
to 4 bits, is the figure given for each slope in the table of
*Reference model* (section *Accuracy of the two-pixel split*), which the
case generator also writes to ``tests/cases/edge_error.txt``.

Edge-list entry
"""""""""""""""

=========  ============================================================================
Bits       Field
=========  ============================================================================
[63:34]    x, signed Q16.14, at the middle of the even subscanline (4L + 2j) of the
           next pass that reads the entry
[33:12]    slope, signed Q8.14 per subscanline
[11:5]     y1, last subscanline, clipped to 4H - 1
[4]        dir
[3]        skip_even, engine A makes no crossing on the next pass (the edge starts on
           an odd subscanline), cleared after that pass
[2:0]      zero
=========  ============================================================================

A segment that starts on an odd subscanline is entered with x at the even
subscanline before it (x0 - slope) and ``skip_even`` set, so that engine B
makes its first crossing at y0. A segment that starts in the second half of its
line (y0[1] = 1) makes no crossing in pass 0 and keeps its x for pass 1.

Cycle bound
"""""""""""

A scanline L with N live edges (edges with y0 <= 4L + 3 and y1 >= 4L after
clipping, N at most 128) takes exactly 2N + 128 clocks in the lane, for any N.
Pass 0 and pass 1 read one edge a clock and each edge gets both its crossings
of the pass in that clock, one on each engine, so each pass takes N clocks
whether N is odd or even. The resolve takes one word a clock for 128 words. No
clock is lost between the phases. The first operation of each phase is chosen
in the clock that ends the one before, the first pass-1 read of an edge still
in write-back comes from the pipeline, the resolve starts on the forwarded
sums of the last crossings, and the next line's first crossings see the zeros
that the resolve still has in flight.

The bound needs two things from outside the lane. Each line's segments must be
in the input buffer when pass 0 reaches them, which holds when the label's
beats are offered back to back and the lane renders alone. And a credit for
the lane's write port must be there at every fourth resolve word. The lane
sends one overlay word every four clocks against four credits, so each credit
must come back within 8 clocks of the beat it answers, counted at the lane (6
at the slice ports). The crossbar returns it at the slice port two clocks
after the beat when no other lane contends for the same slice.

A label's render cycles, as LANE_CYCLES reports them, run from the clock its
first beat is accepted at the stream port to the clock the lane's busy flag is
seen low. For a label sent alone to an idle lane they must be at most::

    sum over lines L = 0 .. H - 1 of (2 N_L + 128)  +  F  +  E

E is the number of empty segments in the label. The lane drops an empty
segment when it arrives, so it cannot use that segment's start line to end
pass 0 of a line, and it waits for the next segment with crossings, one clock
for each empty segment. Firmware that follows the procedure of *gazipur-osd
interface* (section *Segment format*) sends no empty segment, so E is 0. F is
the fixed latency of the intake, the spine and the drain of the last
writes. It is measured as the render cycles of a label of one empty segment
minus 128 H, and must be at most 32 clocks. The testbench run ``lanes``
reports each label's cycles against this bound, and the workload reports the
worst ratio as its throughput figure.

Write crossbar and bank controllers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's overlay words arrive at the spine centre on its ``wr_`` port into
an input buffer of four entries. For each destination slice (word address bits
[2:0]) a round-robin arbiter picks one lane a clock and sends the word on that
slice's ``bank_wr_`` port with ``bank_wr_addr`` = w[13:3]. After a grant the
lanes above the winner come first, so if lanes 1, 4 and 6 wait for slice 3 and
lane 4 won last, the order is 6, 1, 4. The slice puts the word into a
four-entry bank-write buffer, from which the bank controllers take writes in
order. The credit loop to a slice is about five clocks, so one slice takes four
writes in five clocks, while a lane writes one word every four clocks to
consecutive slices.

A bank controller gives a read the bank in the cycle it arrives. A write that
meets a read is parked in the controller's one waiting slot and goes to the
bank in the next cycle without a read. While the slot is full and another read
arrives, the bank-write buffer does not pop and returns no credit, so writes to
one bank keep their order. A read of a word being written in the same cycle
returns the old data, and a read never sees a write that is still waiting.

Overlay layout
~~~~~~~~~~~~~~

A word address w has slice w[2:0], bank w[5:3] and row w[13:6], so consecutive
words spread over all slices. Box b starts at word 896 b for b < 16 and at
14,336 + 1,024 (b - 16) for boxes 16 and 17. Word base(b) + 32 x line + column
holds pixels 16 x column to 16 x column + 15 of that line, pixel i of the word
in bits [4i+3:4i]. For example, box 1, line 2, column 5 is word
896 + 64 + 5 = 965, which is slice 5, bank 0, row 15.

A label writes every line of its box, line 0 first and columns 0 to 31 in
order, with zero coverage where no edge is live. Lines past the label's last
segment are written as the remaining live edges give, which is zero for
closed contours.

Compositor and read path
~~~~~~~~~~~~~~~~~~~~~~~~

The compositor takes video beats of four pixels, counts x and y from
``vin_sof`` and ``vin_eol``, and needs no fixed raster. Box b covers pixel
(px, py) if it is enabled, bx <= px < bx + 512 and by <= py < by + H. Box x
positions are multiples of 4, so a beat never straddles a word of any box.

Box registers take effect at the next ``vin_sof`` beat. All box registers are
copied into an active set as that beat moves from the two-entry input buffer
into the pipeline, and the beat and the rest of its frame use the active set
only. The beat first waits until the previous frame's beats have passed their
last lookup of the active set. With the pipeline full, as in gapless frames
with ``vout_ready`` held at 1, the wait is exactly 11 clocks at each frame
start.

Each pixel shows the enabled box of lowest index that covers it and whose
window equals the pixel's tag. If there is none, the pixel passes unchanged.
Otherwise, with c the coverage of that box's pixel (px - bx, py - by), the base
is the panel colour if the box is opaque and the input pixel if not, and each
10-bit channel is::

    out = floor((base (15 - c) + glyph c + 7) / 15)

For example, a white base (1023) under a black glyph at c = 8 gives
floor((1023 x 7 + 7) / 15) = 477. A pixel with no box takes the same path with
c = 0 and comes out unchanged. The division is made as
((n + 1) x 4369) >> 16, which equals floor(n / 15) for every numerator n up to
the largest possible, 15,352.

For each window value only the lowest-index box that covers the beat can be
shown, so only these boxes (at most one a window) need overlay words, whatever
the tags. The compositor keeps two words of each box, by column parity, so
that a box's next word can arrive while its current word is in use. A box's
first word on a line is asked for when the beat that needs it leaves the box
search, and each next word one word ahead of the beats that use it. One read
goes out a clock, words needed by the waiting beat first, then words asked
ahead, lowest box first in each. The video waits in a delay line as long as a
read takes, so a beat and its coverage meet without a lookup at the end. A box
needs a new word every four beats, so four boxes over one stretch of a line
are served at full rate when their indexes rise from left to right. In other
orders a line can lose up to two clocks, because words asked ahead are served
lowest box first and not in the order in which they are due. Where more boxes
meet, or the first words of several boxes are due in one clock, the beat waits
and ``vin_ready`` falls, rather than show a wrong pixel. A return buffer of
seven words, one for each delay slot that can have a read out, keeps output
back-pressure off the bank pipeline, so ``vout_ready`` = 0 never loses read
data.

8Kp60 needs 7,680 x 4,320 x 60 / 4 = 498 million beats a second, 44% of the
clock. The compositor's unit testbench measured these rates on 28 lines of 512
pixels with ``vin_valid`` and ``vout_ready`` held high (run ``throughput`` at
``81e9325``, ``python3 scripts/unit_benches.py osd_compositor_tb``). The
clocks count from the first beat accepted to the last, both included, and
the first beat after idle costs one clock while the compositor's clock gate
opens. The compositor is idle when it holds no beat anywhere from its input
buffer to ``vout``.

======================  =====  ======  =============
Boxes over the stretch  Beats  Clocks  Beats a clock
======================  =====  ======  =============
1                       3,584  3,585   1.000
2 at the same x         3,584  3,613   0.992
4 at the same x         3,584  3,669   0.977
5 at the same x         3,584  4,564   0.785
4 at x = 0, 20, 40, 60  3,584  3,585   1.000
======================  =====  ======  =============

A beat reaches ``vout`` 18 clocks after it is accepted when nothing waits: the
input buffer, three stages of box search (position, comparison, choice), eight
delay slots (slot 0 is the request register, slot 6 receives the read data,
slot 7 looks up the coverage), six blend stages and the output register.

A read goes from the compositor's request register to the farthest bank and
back in 6 cycles. The compositor's video delay is matched to it, so no stage
can be added to the path later. In the slice the bank request registers drive
the macro pins with no logic between, and the read data register sits after the
macro's clock-to-output (218 ps in its typical view) and one AND-OR level of a
mux whose one-hot select is all zero without a read. The eight slices' read
data meet in one OR tree before the compositor's read data register, since a
slice drives zero when its ``rd_valid`` is low.

====  ==============================================  ========================
Edge  Register                                        Place
====  ==============================================  ========================
0     request register                                compositor, spine centre
1     slice input register, samples ``bank_rd_*``     slice, spine edge
2     bank request register, after arbitration        slice, beside the bank
3     SRAM samples the address                        bank
4     read data register, after the 8:1 bank mux      slice, bank side
5     slice output register, drives ``rd_*``          slice, spine edge
6     read data register, after the OR of the slices  compositor, spine centre
====  ==============================================  ========================

Registers and APB bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The APB3 slave runs on ``apb_clk`` and the registers live in the core domain.
The bridge passes each access to the register file over a four-phase request
and acknowledge through two-flop synchronizers. Its address, data and
direction registers load only while request and acknowledge, as seen in
``pclk``, are both low, so they hold still whenever the core samples them.
PREADY follows the acknowledge. The map, the access rules and the outcomes of
colliding events are in *gazipur-osd interface*.


Floorplan
---------

Slice
~~~~~

A slice is landscape, with every pin on its spine edge. The sizes below are
drawn for a slice in the west column, whose spine edge is its east side. The
outline follows from the area at the starting utilization of 52%, counted as
standard cells plus macros over the core. The synthesis of the frozen RTL
(``make signoff`` at ``7d6a51d``) gives it as follows:

* Standard cells: 28,183 cells of 4,254.9 um2 (0.151 um2 each), before taps,
  scan swap and repair.
* Core: (4,254.9 + 6,647.9) / 0.52 = 20,967 um2, the macros counted by their
  outlines.
* Height: the top's height of about 500 um holds four slices and three
  channels, which keeps a slice's die at 27 steps of 4.32 um (116.64 um). With
  a margin of 1.08 um all round, the core is 114.48 um high.
* Width: 20,967 / 114.48 = 183.15 um of core, or 185.31 um of die with the
  margins. Rounded up to the die step of 1.728 um, the die is 108 steps
  (186.624 um) and the core 184.464 um wide.

The die is therefore 186.624 x 116.64 um (21,768 um2) and the core
184.464 x 114.48 um (21,117 um2), which the cells and macros fill to 51.6% at
the start. This outline has been frozen since the RTL freeze, and the locked
sign-off limits hold it as a goal of at most 21,800 um2 of die area.

The die steps come from the placement grid and the routing tracks, so that a
slice's rows and tracks meet the top's wherever the top places it. Across,
1.728 um is the smallest length that holds whole numbers of sites (32 of
54 nm) and of tracks on every vertical layer up to M7 (pitches of 36, 48 and
64 nm). Up, 4.32 um holds 16 rows of 0.27 um and whole numbers of M4 and M8
tracks (48 and 80 nm), but 67.5 tracks of M6 (64 nm). Slices 1, 3, 5 and 7
stand an odd number of steps up, so their M6 tracks lie half a pitch off the
top's. The top routes over the slices on M7 only, so this does no harm.

The floorplan script repeats this arithmetic for each synthesis and keeps the
height at 27 steps. The plan's 22,000 cells would have given a narrower die:

=========================  ==================  ==========================
Figure                     Plan                Synthesis at ``7d6a51d``
=========================  ==================  ==========================
standard cells             22,000, 3,200 um2   28,183, 4,254.9 um2
standard cells and macros  9,848 um2           10,902.8 um2
core at 52%                18,940 um2          20,967 um2
core                       165.46 x 114.48 um  184.464 x 114.48 um
die                        167.62 x 116.64 um  186.624 x 116.64 um
die area                   19,551 um2          21,768 um2
utilization                52.0%               51.6%
=========================  ==================  ==========================

The eight banks stand near the spine edge in four columns of two. Each column
is 2 x 42 = 84 um high and leaves about 15 um above and below for the
controllers' wiring. Their pins are on one 42 um side, on M4, so the columns
form two facing pairs (MY, channel, R0, from the far side toward the spine)
with a 14.04 um channel between the pins of each pair. The channels hold the
bank controllers, their request registers and the hold buffers on the bank
inputs. Between the backs of the two pairs a 2.16 um gap is kept free of cells.
The bank block is therefore 4 x 16.72 + 2 x 14.04 + 2.16 = 97.12 um deep.

The four lane memories stand at the far edge in two columns, each a 64x64 file
above a 128x64 file (28.0 + 33.6 = 61.6 um high), both in MY so that their
pins face the engines. A 14.04 um channel between the two columns holds the
pins of the far column, the tie cells of the write masks and their hold
buffers. The lane memory strip is 8.36 + 14.04 + 8.36 = 30.76 um wide.

=================================  =========  ==========================================
Span from the spine edge           Width      Contents
=================================  =========  ==========================================
port strip                         10.8 um    315 port registers, clock gates, hold
                                              buffers on port inputs
bank block                         97.12 um   banks, two channels, the gap
lane logic                         45.7 um    engines, accumulator update, carry store,
                                              resolve, input buffer
lane memory strip                  30.76 um   four register files and their channel
=================================  =========  ==========================================

The widths are for the synthesized slice and fill its 184.46 um core. The
lane's cells use the lane logic span, the lane channel and the rows above and
below the lane memories. In the final slice of ``81e9325`` these rows, all
those west of the bank block, hold 20,473 cells of 3,212 um2 (taps aside) in
7,388 um2, so they sit near 43% locally. The lane's ports are registered in
the port strip and cross the bank block on M5 and M6 over the banks, which
block M1 to M4 only. Every macro has a 1.08 um halo. The 315 slice pins are
on M4 along the 114.5 um spine edge, 0.36 um apart on average, grouped by
port prefix with the clock pin at the middle.

Top
~~~

The top is portrait. Slices 0 to 3 stand in the west column from north to
south in R0, and slices 4 to 7 in the east column in MY, so that every spine
edge faces the spine. The die is sized on the same steps:

* Height: 4 x 116.64 + 3 x 8.64 (channels) + 2 x 4.32 (margins) = 501.12 um,
  116 steps. The channels between slices are 8.64 um, under the 10 um limit.
* Width: 2 x 186.624 + 67.39 (spine) + 2 x 3.456 (margins) = 447.55 um,
  rounded up to 259 steps, 447.552 um (409.54 um with the planned slice).

The die is therefore 447.552 x 501.12 um (224,277 um2). Like the slice's, this
outline has been frozen since the RTL freeze, and the locked sign-off limits
hold it as a goal of at most 224,300 um2 of die area.

The spine width is set by its vertical wires. The busiest cut, just south of
the centre, is crossed by the buses of four slices (about 232 wires each:
``wr_``, ``bank_wr_``, ``rd_``, the per-slice valids and readies, scan and
reset), the shared segment bus and read address (81), the video input (140)
and the bridge's wires to the register file (about 80), some 1,230 wires. A
67.4 um spine has 1,400 vertical tracks on M5 and 1,050 on M7, so the buses
take half of them, which leaves room for the power straps and local routing.
M7 also runs over the slices, which relieves the spine further.

Along the spine, from south to north, stand the input registers, the segment
intake and APB bridge, the crossbar, read network and compositor at the centre
(between slices 1 and 2), the register file beside the compositor, and the
video output registers. Long spine buses are registered once near the centre.
The farthest read goes from the centre to slice 0 or 3, about 220 um each way,
in one clock per direction. Slices route on M1 to M6 and the top on M1 to M7.
M8 and M9 carry power only.


Power grid and IR drop
----------------------

The static IR drop limit of 3% per rail is shared between the levels because
their drops add: 2.0% for the top and 1.0% within each slice. At the typical
supply of 0.7 V these are 14 mV and 7 mV.

Each slice has its own grid: rails on M1 and M2, and straps on M5 and M6 at a
5.4 um pitch. Its M6 straps are its supply pins. The macros' supply stripes
are on M4 and are joined by the M5 straps that pass over them, at least three
over each bank. The top adds M7 straps, every 10.8 um over the spine and
every 5.4 um over the slices, where they land on the slices' M6 pins, and a
mesh of 2 um straps every 6 um on M8 and M9, fed at the SoC's bumps. The M9
straps are the block's supply pins.

We assume that the SoC's flip-chip array gives each rail a bump every 50 um in
both directions over the block, each landing on a 16 um pad on the M9 straps,
and that the package holds the bumps at the supply. The block then sees about
8 x 10 bumps of each rail. A coarser pitch must be checked with a new drop
analysis before the top's share can be trusted.

For the drop, the macros count as 2.5 mW per 256x64 bank, 1.5 mW per 64x64
file and 2 mW per 128x64 file. That is 27 mW a slice and 216 mW for the block,
to which the workload run adds the standard-cell power. Every drop figure
rests on these estimates.


Clock gating and idle power
---------------------------

Idle standard-cell power must be at most 15% of full load. Idle means labels
static and boxes enabled, no video valid and no rendering, since a head is
often configured but dark. Each unit has its own clock gate (an
``osd_clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``), enabled by the
unit's work or the core reset, with ``scan_en`` on the test pin:

=================  ============================================================
Gate               Open while
=================  ============================================================
slice lane         the lane is busy, holds beats or credits, or a beat or
                   credit arrives
slice bank side    a bank request or write is pending
intake             a beat is held or a lane is engaged
crossbar           a write is buffered or a credit is outstanding
compositor         ``vin_valid`` is 1 or a beat, read or output is held
register file      an APB request is seen
=================  ============================================================

The gates stand next to each slice's clock entry and in the spine, so the tree
left running while idle is the trunk to the gates, the port registers and the
synchronizers. Idle and full-load power come from the testbench runs ``idle``
and ``workload`` on the final netlist, with extracted parasitics, and a
project script checks their ratio.


Threshold voltages
------------------

Synthesis and repair may use LVT, RVT and SLVT cells. Flops and clock buffers
are LVT. SLVT cells must be at most 32% of the standard cells of each level,
counted by a project script on the final netlist of each slice and of the top.


Scan
----

Each slice has two chains, ordered by location, entering and leaving on its
spine edge. Top chain i (i = 0 to 15) enters at ``scan_in[i]``, runs through
chain i mod 2 of slice i / 2, then through a share of the top's own flops, and
leaves at ``scan_out[i]``. The top's flops are shared so that the sixteen
chains are of nearly equal length. The bridge's ``apb_clk`` flops stand
together at the end of one chain, so that this chain steps once from
``core_clk`` to ``apb_clk`` and never back. No chain ends on the first stage of
a synchronizer. The reset synchronizer flops have an asynchronous reset and no
scan twin, so they stay out of the chains.

Scan shifts at 100 MHz. The chains are stitched after placement, so the RTL
ties ``scan_out`` to 0, and a project script simulates a shift through every
chain of the stitched netlist. In the final netlists of ``81e9325`` each chain
holds 3,573 flops of its slice and 989 or 990 of the top's, 4,562 or 4,563 in
all, and every chain shifted without error in that script (``make -f
scripts/checks.mk NETLIST_STAGE=final check-scan-shift``). The kit's scan
flops have an inverted output only, so the chains of 4,563 flops invert.


Port drivers, loads and scan budgets
------------------------------------

Every top input is driven by ``BUFx4_ASAP7_75t_R``. The loads on outputs
follow from where each port goes, at about 0.17 fF/um of wire and 0.5 fF for
a gate input:

=====================================  ========  ============================================
Outputs                                Load      Reason
=====================================  ========  ============================================
``vin_ready``                          2 fF      the neighbour abuts, a few um and one gate
``vout_valid``, ``vout_data``,         5 fF      crosses a channel, about 25 um of wire
``vout_sof``, ``vout_eol``
``seg_tready``                         10 fF     toward the far DMA, about 55 um of wire to
                                                 the SoC's first repeater
``apb_prdata``, ``apb_pready``,        10 fF     the APB interconnect is also outside the
``apb_pslverr``                                  block's neighbourhood
``scan_out``                           10 fF     to the SoC's test access
=====================================  ========  ============================================

The functional port budgets are in *gazipur-osd integration notes*. In
``shift`` the scan ports have 5 ns of the 10 ns period outside the block, both
ways (``scan_in`` input delay and ``scan_out`` output delay at most 5 ns,
minimum 0). The tester's pins reach the block through the SoC's test routing and pads,
whose delay is not known here, so we give them the same half period as APB.
The longest inside path, from the south edge to slice 0 at the north end, is
about 500 um and well under the 4.7 ns left after uncertainty. ``scan_en`` is
held at 1 in ``shift`` and has no budget there.

In ``func`` the scan ports stand still, so each gets 10% of its clock's
period outside (89 ps, and 1 ns for ``scan_out[15]``, which chain 15 drives
from the APB registers), as the slice's scan ports do. Sign-off holds
``scan_en`` at 0 there. The flow leaves ``scan_en`` free, so that hold repair
also sees the shift paths, and gives its paths four core periods for setup (a
multicycle of 4, with 3 for hold), because the enable moves only in ``shift``
and is then held for several slow clocks before a capture edge. It crosses the
die to the north slices, about 450 um, and each slice needs some 560 ps inside
for its own tree. These delays only serve the flow and are not targets.

In ``shift`` every scan flop loads its scan input, and no chain runs from an
APB register to a core register, since chain 15 ends in the APB registers.
The data paths from APB to core registers are therefore not read in
``shift`` and keep only their setup check there. ``pclk`` reaches its
registers about 340 ps before ``clk`` reaches the core's (126.0 against
463.5 ps at SS, section *Clocks and modes*), so without that exception they
would miss hold by as much. Chain 15 passes from the core clock to the APB
clock through a lockup latch (``DLLx1``) that opens while the core clock is
low.

The slice has one set of budgets, which the assembled top must meet. Every
slice input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 2 fF. The
spine's wire between a slice port register and the top's register gets 60% of
the period (533 ps) in each direction, and the slice keeps the rest. The
slice's scan ports get 10% of the period outside in ``func`` and 30% in
``shift``.

The split follows from the top's floorplan. A slice's pins lie on its spine
edge, and the top's registers for them stand in the spine, so a wire from a
top register to a slice pin crosses at most the spine's 67.4 um and runs at
most half a slice height (58 um) along it, or, for the segment bus, from the
relay at the spine centre to the farthest slice, about 190 um with
buffers. The slice, by contrast, takes its port registers into the 10.8 um
strip beside its pins, and 40% of the period covers that and its clock
tree's spread. The mirrored slices (4 to 7) see the same distances as the
others, because the mirror keeps the pins on the spine edge. The routed top
holds the budgets at every slice in both orientations. The top's final stage
report of ``81e9325`` times them at SS for setup and FF for hold, with the
slices' views:

=====  ===========  ==========================  ==========================
Slice  Orientation  Setup slack in, out (ps)    Hold slack in, out (ps)
=====  ===========  ==========================  ==========================
0      R0           107.7, 136.1                81.8, 45.5
1      R0           200.8, 273.5                67.1, 26.7
2      R0           254.6, 175.7                57.2, 32.3
3      R0           73.2, 68.0                  22.3, 30.7
4      MY           90.2, 177.6                 87.3, 46.9
5      MY           214.8, 254.8                51.2, 23.8
6      MY           272.9, 177.3                54.4, 44.9
7      MY           75.7, 107.8                 23.4, 43.5
=====  ===========  ==========================  ==========================

Flat timing of both netlists with their extracted wires agrees. In the
project's flat timing check at ``81e9325`` the paths that cross a slice's
edge have at least 68.8 ps of setup at SS and 23.6 ps of hold at FF.


Targets
-------

=============================================  ===================================  ===============================================
Target                                         Limit                                Measured by
=============================================  ===================================  ===============================================
setup and hold, every mode, SS and FF, 5% OCV  slack >= 0, per slice and flat       sign-off timing, flat timing script
port budgets, drivers and loads                integration notes, this document     sign-off constraint and slack checks
farthest overlay read                          6 cycles                             read-latency script, testbench
lane cycles per scanline                       exactly 2N + 128                     ``osd_lane_tb.sv``
label render cycles                            sum of (2N + 128) + F + E, F <= 32   runs ``lanes`` and ``workload``
video throughput                               one beat a clock, up to four boxes   runs ``workload``, ``backpressure``
                                               with indexes rising left to right
idle standard-cell power                       at most 15% of full load             power-ratio script, runs ``idle``, ``workload``
SLVT share                                     at most 32% of cells a level         SLVT script
static IR drop (estimate)                      top 2.0%, slice 1.0%                 sign-off IR check
slice utilization at floorplan                 52%                                  floorplan check in CI
scan                                           2 chains a slice, 16 at the top      scan shift simulation at 100 MHz
cells                                          at most 1.5 times the planned count  sign-off size check
=============================================  ===================================  ===============================================

Flat timing, the idle-power ratio, the SLVT share, the read latency and the
scan shift are project scripts. Everything else is checked by the sign-off
command at each level, ``osd_slice`` first and then ``gazipur_osd``.
