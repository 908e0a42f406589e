gazipur-osd interface
=====================

``gazipur_osd`` has four interfaces: video in and video out on ``core_clk``, a
segment stream on ``core_clk`` and an APB3 register port on ``apb_clk``. Every
top output comes straight from a flop except ``seg_tready`` and ``vin_ready``,
which are their units' ready flops ANDed with a port enable of the reset
control that falls at once with ``rst_n`` (*gazipur-osd specification*,
section *Resets*). Every top input other than clocks, resets and scan goes
first into a flop, except ``vout_ready``, which enables the clock gate of the
video output register. The hardened slice ``osd_slice`` talks to the spine
only, through ports that are registered inside the slice. Clock limits, timing
budgets, drivers, loads and pins are in *gazipur-osd integration notes*, and
the reasons for them in *gazipur-osd specification*.


Top ports
---------

=================  ===  =====  ==========  ================================================
Port               Dir  Width  Clock       Meaning
=================  ===  =====  ==========  ================================================
``clk``            in   1                  core clock, 1.125 GHz at most, and at least twice
                                            the ``pclk`` frequency
``rst_n``          in   1      async       core reset, active low
``pclk``           in   1                  APB clock, 10 ns or slower, no upper limit
``presetn``        in   1      async       APB reset, active low
``vin_valid``      in   1      core_clk    a video beat is offered
``vin_ready``      out  1      core_clk    the block takes the beat
``vin_data``       in   120    core_clk    four pixels of 30-bit RGB
``vin_tag``        in   16     core_clk    four 4-bit window tags
``vin_sof``        in   1      core_clk    first beat of a frame
``vin_eol``        in   1      core_clk    last beat of a line
``vout_valid``     out  1      core_clk    an output beat is offered
``vout_ready``     in   1      core_clk    the receiver takes the beat
``vout_data``      out  120    core_clk    four blended pixels
``vout_sof``       out  1      core_clk    copied from the beat's ``vin_sof``
``vout_eol``       out  1      core_clk    copied from the beat's ``vin_eol``
``seg_tvalid``     in   1      core_clk    a segment beat is offered
``seg_tready``     out  1      core_clk    the block takes the beat
``seg_tdata``      in   64     core_clk    one segment
``seg_tuser``      in   1      core_clk    first beat of a label
``seg_tlast``      in   1      core_clk    last beat of a label
``seg_tdest``      in   5      core_clk    box of the label, 0 to 17
``apb_psel``       in   1      apb_clk     APB select
``apb_penable``    in   1      apb_clk     APB access phase
``apb_pwrite``     in   1      apb_clk     1 for a write
``apb_paddr``      in   12     apb_clk     byte address
``apb_pwdata``     in   32     apb_clk     write data
``apb_prdata``     out  32     apb_clk     read data
``apb_pready``     out  1      apb_clk     access completes
``apb_pslverr``    out  1      apb_clk     access failed, no effect
``scan_en``        in   1      both        1 in ``shift``
``scan_in``        in   16     both        chain inputs, chain i on bit i
``scan_out``       out  16     both        chain outputs, chain i on bit i (0 in the RTL)
=================  ===  =====  ==========  ================================================


Video
-----

Both video ports use valid and ready. A beat transfers at a rising edge of
``clk`` where valid and ready are both 1. Once valid is 1, it and the beat's
data hold until the transfer. Ready may change in any cycle.

A beat carries four pixels. Pixel i (i = 0 is the leftmost, lowest x) is
``vin_data[30i+29:30i]``, and its window tag is ``vin_tag[4i+3:4i]``. Within a
pixel's field, R is [29:20], G [19:10] and B [9:0]. For example, pixel 2 has
R on ``vin_data[89:80]`` and its tag on ``vin_tag[11:8]``. ``vout_data`` packs
pixels the same way and carries no tags.

The compositor counts positions from the beats. The beat with ``vin_sof`` is
at x = 0, y = 0. The beat after one with ``vin_eol`` is at x = 0 on the next
line, and every other beat is 4 pixels right of the one before. No raster is
fixed. Positions are counted without wrapping and stop far beyond the largest
box position (8,191 + 512), so lines and frames of any length are handled, and
a box may reach past the right or bottom edge of the frame.

``vout`` carries the same beats in the same order, one output beat for each
input beat, with ``vout_sof`` and ``vout_eol`` copied. A beat leaves 18
clocks after it is accepted when nothing waits. Pixels that no box
shows pass unchanged.

``vin_ready`` is 0 while the core is in reset. It also falls in three cases.
While ``vout_ready`` = 0 holds the pipeline, the pipeline stops whole, gaps
included, so ``vin_ready`` falls once the two-entry input buffer is full. At
each ``vin_sof`` it falls for a few clocks while the last frame's beats leave
the pipeline. And it falls while more overlay reads are due than one a clock
(*gazipur-osd specification*, section *Compositor and read path*). The output
never shows a wrong pixel to keep the rate.


Segment stream
--------------

The segment stream is AXI4-Stream with TDATA, TUSER, TLAST and TDEST and no
other sideband. A beat transfers where ``seg_tvalid`` and ``seg_tready`` are
both 1 at a rising edge, and the block takes at most one beat a clock. Each
beat is one segment of a label. ``seg_tdest`` names the box, ``seg_tuser``
marks a label's first beat and ``seg_tlast`` its last. A label may be a single
beat with both set.

Segment format
~~~~~~~~~~~~~~

=========  ======  ===========================================================
Bits       Field   Format
=========  ======  ===========================================================
[63:40]    x0      signed Q10.14 pixels, x at the middle of subscanline y0
[39:18]    slope   signed Q8.14 pixels per subscanline, dx between the middles
                   of consecutive subscanlines
[17:11]    y0      unsigned, first subscanline (line y0[6:2], subscanline
                   within the line y0[1:0])
[10:4]     y1      unsigned, last subscanline, inclusive
[3]        dir     winding, 1 adds +1 and 0 adds -1
[2:0]      \-      ignored, firmware writes 0
=========  ======  ===========================================================

Coordinates are relative to the box. Pixel p covers x from p to p + 1, and
subscanline s of the box covers y from s/4 to (s + 1)/4 on line s >> 2, with
x sampled at its middle. A box has H = 28 lines for boxes 0 to 15 and 32 for
boxes 16 and 17, so subscanlines 0 to 4H - 1.

* A segment with y1 < y0 is empty. It is taken like any beat, and may carry
  TUSER or TLAST, but makes no crossing and never counts as a live edge.
* y1 is taken as min(y1, 4H - 1), and a segment with y0 > 4H - 1 is empty.
* The start scanline of a segment is y0[6:2]. Within a label, beats must come
  in non-decreasing start scanline.

For example, an edge from x = 100.5 at subscanline 8 down to subscanline 27,
moving a quarter pixel right on each subscanline, with ``dir`` = 1, is
x0 = 0x192000, slope = 0x001000, y0 = 8, y1 = 27, and ``seg_tdata`` =
0x1920_0000_4000_41B8. At subscanline 9 its x is 100.75, so pixel 100 gets 16
and pixel 101 gets 48.

Firmware makes segments from outline edges as follows. An edge from (xa, ya)
to (xb, yb), in box pixels and lines, has ``dir`` = 1 if it runs down
(yb > ya) and 0 if it runs up, and is stored top to bottom. With ya < yb after
that swap, y0 = ceil(4 ya - 0.5), y1 = ceil(4 yb - 0.5) - 1, slope =
(xb - xa) / (yb - ya) / 4, and x0 = xa + ((y0 + 0.5)/4 - ya) x 4 x slope, both
rounded to the nearest 2^-14 pixel. An edge with y1 < y0 crosses no
subscanline middle and is left out, and so are horizontal edges.

Intake rules
~~~~~~~~~~~~

The intake keeps a state for each box: closed, open on a lane (its TLAST not
yet seen), or dropping. A box is also held while the lane that rendered its
last label is still engaged, which lasts until the lane's busy flag has fallen.
After a core reset every box is closed and no box is held. Each beat is
handled by the first rule that matches:

==========================================  ===================================================
Beat                                        Outcome
==========================================  ===================================================
TDEST above 17                              dropped, ``drop_bad_box`` set
TUSER = 1, box open on lane l               the intake sends lane l an empty segment with
                                            ``seg_last`` = 1 and sets lane l's error flag,
                                            then handles the beat as below
TUSER = 1, box held                         waits until the box is no longer held
TUSER = 1, a lane idle                      binds the box to the lowest-numbered idle lane
                                            and forwards the beat
TUSER = 1, all eight lanes on open labels   dropped with every beat of the box up to its
                                            TLAST or next TUSER, ``drop_no_lane`` set
TUSER = 1, no lane idle otherwise           waits for a lane
TUSER = 0, box open, start scanline below   dropped, the lane's error flag set. If it has
the previous forwarded beat of the label    TLAST, the intake sends an empty segment with
                                            ``seg_last`` = 1 instead, closing the label
TUSER = 0, box open                         forwarded with ``seg_last`` = TLAST, TLAST
                                            closes the box
TUSER = 0, box dropping                     dropped silently, TLAST ends the dropping
TUSER = 0, box closed                       dropped, ``drop_stray`` set
==========================================  ===================================================

A lane is idle when it is neither engaged nor busy. A beat that waits (for a
held box, a free lane or a lane credit) stalls the whole stream behind it, so
``seg_tready`` falls once the skid buffer is full. A label's lane renders
every line of its box in order, and a segment that would make more than 128
edges live on a line is dropped by the lane (``lane_overflow``).

What firmware must keep to is listed in *gazipur-osd integration notes*
(section *Firmware rules*). Streams that break those rules are handled as
above and never stop the stream for good.


APB registers
-------------

The register port is an APB3 slave without PPROT or PSTRB. The registers live
in the core domain and are reached through a bridge in the ``pclk`` domain.

Access timing
~~~~~~~~~~~~~

An access has the usual setup phase (``apb_psel`` = 1, ``apb_penable`` = 0)
and an access phase that lasts until ``apb_pready`` = 1. While both domains
are out of reset an access takes seven ``pclk`` cycles, setup phase included
(five wait states), and one more when the clocks' phases fall badly. PREADY
never rises more than 8 ``pclk`` cycles after the access phase begins. These
counts, and every bound in ``pclk`` cycles below, need ``clk`` to run at least
twice as fast as ``pclk``, because the register file's side of the handshake
takes about four ``clk`` cycles. Back-to-back accesses follow at the same
rate, because the bridge starts the next request only once it has seen the
last acknowledge fall and PENABLE low. ``apb_prdata`` is the register value in
the cycle where PREADY = 1 on a read, and 0 at every other time. PREADY is 1
only in the last cycle of an access phase, and PSLVERR only together with
PREADY.

While the bridge sees the core reset, an access completes after two wait
states with PSLVERR = 1, read data 0 and no effect, and so does an access that
saw it at any ``pclk`` edge from its setup phase on. The core holds the reset
level for the bridge up until the bridge's copy of it has come back, so the
bridge sees every core reset, however short, at any ``pclk`` period. An access
already passed to the core when the reset begins ends with PSLVERR at most
four ``pclk`` cycles and two ``clk`` cycles after ``rst_n`` falls (six and two
if the reset begins less than eight ``pclk`` cycles after an earlier core
reset ended), unless it completed before it. Accesses also end with PSLVERR
for up to four ``pclk`` cycles after the core has left reset (eight after a
reset close behind another). A core reset that came while ``presetn`` was
asserted, or whose handshake a ``presetn`` pulse cut, counts for these bounds
as ending four ``pclk`` cycles after ``presetn`` rises. For any ``pclk``
period from 10 ns up, with no upper limit, and at any phase against ``clk``,
an access that overlaps a core reset (from its setup phase to its PREADY)
either completes before the reset with OKAY and its effect, or ends with
PSLVERR and has no effect on the register file. No access hangs, and no write
lands behind a PSLVERR. The core leaves reset without ``pclk``: a stopped
``pclk``, or ``presetn`` held low, never holds the video path or the lanes in
reset; only the register file then takes no request until the bridge has seen
the reset. An access whose PREADY is already 1 when ``presetn`` falls
completes at the first ``pclk`` edge after the fall. After that edge, and
while ``presetn`` is asserted, PREADY is 0 and no access completes. The bridge
leaves reset on the second rising edge of ``pclk`` after ``presetn`` rises and
first samples the port on the third, so an access whose setup phase is in the
first cycle after the release takes one cycle more than usual. It completes
normally, unless a core reset came while ``presetn`` was asserted: the bridge
then sees that reset first, and the access ends with PSLVERR. No access takes
effect twice.

``apb_paddr[1:0]`` are ignored. Unmapped addresses read 0 and ignore writes,
with PSLVERR = 0. Writes to RO registers are ignored, with PSLVERR = 0. Unused bits read 0 and ignore writes. Every register resets
to 0 on the core reset, and ``presetn`` resets none of them.

Register map
~~~~~~~~~~~~

==========================  =============  ======  ===========================
Address                     Name           Access  Contents
==========================  =============  ======  ===========================
0x000                       ID             RO      block identifier
0x004                       STATUS         RO      lane busy flags
0x008                       ERROR          W1C     sticky error and drop flags
0x040 + 4 l (l = 0 to 7)    LANE_CYCLES_l  RO      render cycles of lane l
0x100 + 16 b (b = 0 to 17)  BOX_POS_b      RW      box position
0x104 + 16 b                BOX_CTRL_b     RW      box enable, panel, window
0x108 + 16 b                BOX_GLYPH_b    RW      glyph colour
0x10C + 16 b                BOX_PANEL_b    RW      panel colour
==========================  =============  ======  ===========================

Lane l is the lane of slice l.

**ID** (0x000, RO)

=======  ==========  =====================================
Bits     Field       Value
=======  ==========  =====================================
[31:0]   id          0x4F534401
=======  ==========  =====================================

**STATUS** (0x004, RO)

=======  ==========  ==================================================
Bits     Field       Meaning
=======  ==========  ==================================================
[7:0]    lane_busy   bit l is ``lane_busy`` of lane l, as it is now
=======  ==========  ==================================================

**ERROR** (0x008, W1C)

=======  ==============  ================================================================
Bits     Field           Set when
=======  ==============  ================================================================
[7:0]    lane_error      bit l: a beat of lane l's label was out of order, or its label
                         was restarted before its TLAST
[15:8]   lane_overflow   bit 8 + l: lane l dropped a segment past 128 live edges
[16]     drop_no_lane    a label was dropped because all eight lanes held open labels
[17]     drop_stray      a beat without TUSER came for a closed box
[18]     drop_bad_box    a beat came with TDEST above 17
=======  ==============  ================================================================

Each bit stays set until it is written with 1. Writing 0 has no effect.

**LANE_CYCLES_l** (0x040 + 4 l, RO)

=======  ==========  ========================================================================
Bits     Field       Meaning
=======  ==========  ========================================================================
[31:0]   cycles      core clocks from the acceptance of lane l's last finished label's first
                     beat at the stream port to the lane's busy flag falling, saturating
=======  ==========  ========================================================================

The register is updated when the intake releases the lane after a label. The
clear after a core reset is not a label and leaves it at 0.

**BOX_POS_b** (0x100 + 16 b, RW)

=======  ==========  ========================================================================
Bits     Field       Meaning
=======  ==========  ========================================================================
[12:0]   x           left pixel of the box, bx. Bits [1:0] read back as written and are
                     ignored, so the box starts at a multiple of 4
[28:16]  y           top line of the box, by
=======  ==========  ========================================================================

**BOX_CTRL_b** (0x104 + 16 b, RW)

=======  ==========  ========================================================================
Bits     Field       Meaning
=======  ==========  ========================================================================
[0]      enable      1 shows the box
[1]      opaque      1 blends over the panel colour, 0 over the video
[7:4]    window      the window tag that the box belongs to
=======  ==========  ========================================================================

**BOX_GLYPH_b** (0x108 + 16 b, RW) and **BOX_PANEL_b** (0x10C + 16 b, RW)

=======  ==========  ========================================================================
Bits     Field       Meaning
=======  ==========  ========================================================================
[29:0]   colour      R [29:20], G [19:10], B [9:0], as in a video pixel
=======  ==========  ========================================================================

A box register write reaches the programmed set at once and reads back at
once. The compositor copies the programmed set into its active set when a
``vin_sof`` beat moves from its input buffer into the pipeline, so a write
shows from the next frame on. That move waits until the last frame's beats
have passed their lookup of the active set, and it happens before the second
beat after the ``vin_sof`` beat is accepted. A write that reaches the register
file before the move shows in the new frame, one in that clock or later in the
frame after, so a write made while a ``vin_sof`` beat is being accepted may
land in either frame. The writes to
one box are not taken together. A frame that starts between two of them uses
the new value of the first and the old value of the second.

Handshake with the core
~~~~~~~~~~~~~~~~~~~~~~~

The bridge raises a request level, and the register file answers with an
acknowledge level, each through a two-flop synchronizer. The register file
takes the bridge's address, data and direction under the request, makes the
access on the next clock and holds the acknowledge until the request falls.
The bridge loads its address, data and direction registers only while the
request and the synchronized acknowledge are both low. After a reset of
either domain, the register file takes a request only once it has seen the
request low, and the bridge loads a new access only once it sees the
acknowledge low.


Slice ports
-----------

Every slice port is on the spine edge and on ``clk``, and is registered inside
the slice on the free-running clock. An input is sampled at one edge (edge 1)
and reaches the lane or the bank side at edge 2, and every output changes one
edge after the logic behind it. The slice registers ``rst_n`` once and uses
that copy throughout. Its input registers have no reset, since the senders are
quiet while in reset, so a beat sent in the first clock after ``rst_n`` rises
is kept.

===================  ===  =====  ================================================================
Port                 Dir  Width  Meaning
===================  ===  =====  ================================================================
``clk``              in   1      core clock
``rst_n``            in   1      reset, synchronous, active low, from a register of the top
``seg_valid``        in   1      a segment beat for this lane
``seg_ready``        out  1      credit return, one pulse per beat removed from the input buffer
``seg_data``         in   64     segment, shared by all slices
``seg_last``         in   1      last beat of the label, shared
``seg_box``          in   5      box of the label, shared
``wr_valid``         out  1      an overlay word from the lane
``wr_ready``         in   1      credit return from the crossbar's input buffer
``wr_addr``          out  14     global word address w
``wr_data``          out  64     sixteen 4-bit pixels, pixel i in [4i+3:4i]
``bank_wr_valid``    in   1      a write for one of this slice's banks
``bank_wr_ready``    out  1      credit return from the bank-write buffer
``bank_wr_addr``     in   11     w[13:3], bank [2:0], row [10:3]
``bank_wr_data``     in   64     the word
``bank_rd_valid``    in   1      a read of one of this slice's banks
``bank_rd_addr``     in   11     w[13:3], shared by all slices
``rd_valid``         out  1      read data returned, one cycle per read
``rd_data``          out  64     read data, 0 when ``rd_valid`` = 0
``lane_busy``        out  1      the lane holds or renders a label, or clears after reset
``lane_overflow``    out  1      one-cycle pulse per segment dropped past 128 live edges
``scan_en``          in   1      scan enable
``scan_in``          in   2      chain inputs
``scan_out``         out  2      chain outputs, 0 until stitched
===================  ===  =====  ================================================================

``lane_busy`` is 1 from the cycle the lane takes a label's first beat until
its last ``wr_`` beat has been sent, and during the clear after a reset. The
crossbar takes every beat that holds a credit, so the label's last words are
in the spine by then. Credits still on their way back are counted when they
arrive, and contention in the crossbar can add a few clocks to a label. When
busy falls, at most the label's last few words (on its last line) can still
wait in the crossbar or a bank-write buffer, for a few tens of clocks at the
most, because reads take a bank for one clock at a time. A later label for the
same box reaches those words' addresses only on its own last line, thousands
of clocks later, so the later label always wins. STATUS reading all zero
therefore means that every word has left the lanes, not that every word is in
its bank; a core reset within those few clocks can lose the last words of a
label.

A lane takes one label at a time. The first beat of the next label may reach
it no earlier than the clock in which the last one ends (``lane_busy`` is
still 1 there), or during the clear after a reset. A first beat that comes
earlier, while the lane renders, is lost with a ``lane_overflow`` pulse, and
the label comes out wrong. The top's intake never sends one, since it waits
for ``lane_busy`` to be low for three clocks; the slice's unit testbench
sends labels in the lane's last clock and during the clear.

Credits
~~~~~~~

The ``seg_``, ``wr_`` and ``bank_wr_`` ports use credits instead of a
handshake:

* A beat is transferred in every cycle in which valid is 1.
* Each cycle in which ready is 1 returns one credit to the sender. The
  receiver pulses ready once for every beat it removes from its input buffer,
  so ready can be 1 in consecutive cycles.
* After reset the sender holds credits equal to the receiver's buffer depth.
  It spends one per beat and never sends with no credit left.
* While in reset a receiver returns no credits and a sender sends nothing.
  Both sides are always in the same core reset.

=================  ========  ==========================================  ================
Port               Sender    Receiver buffer                             Credits
=================  ========  ==========================================  ================
``seg_``           intake    lane input buffer                           32 per lane
``wr_``            lane      crossbar input buffer of that lane          4
``bank_wr_``       crossbar  slice bank-write buffer                     4 per slice
=================  ========  ==========================================  ================

The port registers on both sides add latency only, and the credits absorb it.
The lane returns no ``seg_`` credit while it clears after a reset. An empty
segment returns its credit as soon as it arrives.

Read port
~~~~~~~~~

``bank_rd_valid`` and ``bank_rd_addr`` have no flow control, and a read always
gets its bank. The slice samples them on one clock (edge 1 of the read
latency table in *gazipur-osd specification*) and drives ``rd_valid`` with
``rd_data`` four clocks later (edge 5). The compositor makes at most one read a clock over
all slices, because the read address is shared.

Bank access
~~~~~~~~~~~

A bank takes one access a clock. Its controller has a request register and
one waiting slot, and in every clock it follows the first of these rules that
applies:

#. A read of the bank is issued at once.
#. Without a read, a waiting write is issued, and the buffer's write for this
   bank, if any, moves into the slot.
#. Without a read and with an empty slot, the buffer's write is issued.
#. With a read and an empty slot, the buffer's write moves into the slot.
#. With a read and a full slot, the buffer's write stays in the bank-write
   buffer, which does not pop and returns no credit.

Writes to one bank reach the SRAM in arrival order, and a waiting write is
not visible to reads. ``bank_wr_ready`` pulses once for each write that leaves
the buffer, two clocks after the slice sampled it when nothing is in the way,
so the four credits sustain one write a clock. For example, with slice address
0x013 being row 2 of bank 3: a read of 0x013 and a write of 0x023 sampled at
the same edge send the read to bank 3 at edge 2 and the write to the SRAM at
edge 3, unless another read of bank 3 arrives then, and the read returns at
edge 5 either way. A read and a write of 0x013 sampled together return the old
word, and so does a read of 0x013 sampled one clock later.


Where requests meet
-------------------

==================================================  ===================================================================
Case                                                Outcome
==================================================  ===================================================================
a read and a write on one word in one cycle         the read returns the old data, the write follows
a read and a write on one bank in one cycle         the read goes, the write waits in the controller, a read never
                                                    sees a waiting write
two writes for one slice in one clock               the crossbar's round-robin arbiter sends one, the other waits in
                                                    its lane buffer, the order between lanes is free
two carries into one carry entry in one clock       the entry adds both shares, their order does not matter
two lanes writing one word                          cannot happen, because a box is rendered by one lane at a time
a label for a held box                              its first beat waits, with the stream behind it, until the old
                                                    label's lane is released, so the later label finishes last
a label restarted before its TLAST                  the old label ends as if TLAST had arrived, its lane's error flag
                                                    is set, the new label then waits as for a held box
interleaved labels                                  allowed at any beat, each beat goes to its box's lane, the order
                                                    between labels is free
a ninth open label                                  dropped with its beats up to TLAST or the next TUSER,
                                                    ``drop_no_lane`` set
a first beat with no idle lane, fewer than eight    waits until a lane is released
labels open
stray beats after a core reset                      every box is closed, so beats without TUSER are dropped with
                                                    ``drop_stray``, and a beat with TUSER starts a new label
a label cut by a core reset                         its box keeps the lines written so far, firmware sends it again
an error event and a W1C of that bit in one clock   the bit stays set
a LANE_CYCLES read in the clock it is updated       returns the value before the update
APB access that overlaps a core reset               completes before it, or with PSLVERR = 1, read data 0, no effect
APB access during ``presetn``                       completes at the first ``pclk`` edge after the fall if its PREADY
                                                    is already 1, otherwise does not complete, PREADY 0
box register write in mid-frame                     takes effect at the next ``vin_sof`` beat to enter the pipeline
box register write in the clock the ``vin_sof``     the active set takes the value before the write, the write shows
beat enters the pipeline                            a frame later
first words of several boxes due in one clock       ``vin_ready`` is held low for the extra reads, the pixels are
                                                    always right
overlay words rewritten while their box is shown    the frame may show old and new lines of the label together, the
                                                    order is free
==================================================  ===================================================================
