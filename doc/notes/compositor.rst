Compositor
==========

The compositor (``osd_compositor``) takes video at four pixels a clock and
lays the labels of up to 18 boxes over it. For every beat it finds the box
shown at each pixel, reads that box's coverage from the overlay memory over
the read network, and blends glyph and base colour by the coverage. The reads
are asked for one word ahead of the pixels that use them, and the video waits
in a delay line as long as a read takes, so a beat and its coverage meet
without any lookup at the end. When more words are due than one read a clock
can bring, the beat waits and ``vin_ready`` goes low. It never shows a pixel
from a word that has not arrived.

Pipeline
--------

A beat passes these registers in order. Stages P to B move together, the
delay slots and the blend move together on ``flow``, and a beat that waits in B
sends bubbles into slot 0.

============  ==========  ==================================================
Stage         Clock       Contents
============  ==========  ==================================================
input buffer  main        two beats as taken from ``vin_*``
P             up          beat with its x (in beats) and y
A             up          per box: covered, word column, beat within the
                          word, line within the box, window match per pixel
B             up          per box: shown possible (relevant), start, step,
                          word row; per pixel: box shown, word parity, beat
                          within the word
slot 0        flow        request register: the beat from B or a bubble,
                          and the read issued in that clock
slots 1 to 5  flow        delay
slot 6        flow        the slot's read data is back and is written to the
                          word store as the slot moves on
slot 7        flow        coverage of the four pixels from the word store,
                          glyph, panel and opaque of the shown boxes
X             flow        base, glyph and coverage of each pixel
M1 to M5      flow        blend, see below
output        main        ``vout_*`` register and one spare entry
============  ==========  ==================================================

From the acceptance of a beat to ``vout_valid`` it takes 18 clocks when
nothing waits.

P counts x from ``vin_eol`` and y from ``vin_sof`` and ``vin_eol``, as the
interface defines them. A compares the beat with each active box. The range
checks split the offset at the box size, so only the low bits are subtracted
(7 bits in x, 5 in y) and the high bits are compared for equality, with the
box's high part plus one where the low part borrows. A box is 128 beats wide,
and a beat never straddles a word because box x positions are multiples of 4.

B keeps, for each window value, only the lowest-index box that covers the
beat. Only that box can be shown at a pixel with this window as its tag, so
the other boxes need no reads. These are the relevant boxes. Each pixel's box
is then the relevant box whose window equals the pixel's tag, which is at
most one, so no priority search over pixels is needed. The words fetched do
not depend on the tags, only on where the boxes lie.

The active box set loads from the box registers when a frame's first beat
(``vin_sof``) moves from the input buffer into P. That beat waits there until
the previous frame's beats have passed slot 7, where the last lookup of the
active set takes place. Because the buffer holds two beats, the load happens
before the second beat after the ``vin_sof`` beat is accepted. Box registers
written between the acceptance of the ``vin_sof`` beat and that point can
still reach the new frame. The testbench changes them only outside that
window.

Reads and look-ahead
--------------------

Box b's word for pixel (px, py) is base(b) + 32 (py - by) + ((px - bx) >> 4),
and the pixel is nibble (px - bx) & 15 of it. Word w goes out as
``bank_rd_valid`` one-hot on w[2:0] and ``bank_rd_addr`` = w[13:3]. The store
holds two words for each box, by column parity, so the next word of a box can
arrive while the current one is still read.

In B each relevant box is marked as one of:

* start: its first word on this line, or the first after it was hidden. The
  word is needed now.
* step: the beat enters the next word of a run. This word was asked for one
  word earlier and is needed now only if that read has not gone out yet.
* neither: the beat stays in the word of the previous beat.

When a beat with a start or step for box b leaves B, box b gets a pending
word, the next column, unless the word was column 31. A beat that leaves B
without box b drops b's pending word, since the next beat that shows b will
start again.

One read goes out a clock. Words that the beat in B needs come first, lowest
box first, then pending words, lowest box first. The beat leaves B in the clock
in which its last needed word goes out, and it carries that read in its own
slot. A read that goes out while the beat waits rides in a bubble ahead of it.
Reads return in order, and each slot writes its word as it leaves slot 6, so
every beat finds in slot 7 the words issued before it and none issued after
it.

Four boxes over one stretch of line need four reads every four beats, which
the look-ahead spreads over the four clocks. A fifth box adds a read that no
clock has room for.

The return buffer holds seven words, one for each slot from 0 to 6 that can
have a read out. When ``flow`` stops, no slot moves and no new read goes out,
but the reads already out still come back six clocks after their request and
wait there. A slot takes the buffer's oldest word, or the word arriving in
the read data register when the buffer is empty.

Stalls
------

``vin_ready`` goes low when the input buffer is full. The buffer stops
draining in these cases:

* Several first words in one clock. Four boxes at the same x need their four
  first words in the first beat of every line. The beat waits three clocks in
  B, one read each, and the line then runs at full rate.
* More than four relevant boxes over a stretch. With five boxes at the same x,
  every word of four beats needs five reads, so each word costs one extra
  clock: 128 beats take 163 clocks.
* A frame start. The ``vin_sof`` beat waits until the previous frame has
  passed slot 7, about 11 clocks when the pipeline is full.
* Output back-pressure. With ``vout_ready`` low the spare entry fills, ``flow``
  stops the delay line and the blend, then B, and then the input buffer.

The testbench measured these rates on 28 lines of 512 pixels, with
``vin_valid`` always high and ``vout_ready`` always high:

======================  ============  =========  ===============
Boxes over the stretch  Beats         Clocks     Beats a clock
======================  ============  =========  ===============
1                       3,584         3,584      1.000
2, same x               3,584         3,612      0.992
4, same x               3,584         3,668      0.977
5, same x               3,584         4,563      0.785
4, x 0, 20, 40, 60      3,584         3,584      1.000
======================  ============  =========  ===============

Blend arithmetic
----------------

Each 10-bit channel is floor((base (15 - c) + glyph c + 7) / 15), where base
is the panel colour for an opaque box and the input pixel otherwise. A pixel
with no box goes through the same path with c = 0 and base = input pixel, and
floor((15 p + 7) / 15) = p gives it back unchanged.

The numerator n is at most 1023 x 15 + 7 = 15,352. We divide by 15 with
floor(n / 15) = ((n + 1) x 4369) >> 16. Since 15 x 4369 = 65,535, the product
is (n + 1) / 15 less (n + 1) / (15 x 65,536), which is below the next integer
and at or above floor(n / 15) for every n below 65,535. The multiply by 4369
is split as 17 x 257, two additions of shifted copies.

=====  =====================================================================
Stage  Work
=====  =====================================================================
X      base and glyph of the shown box, coverage c (one copy per channel)
M1     four partial products, two coverage bits each:
       base (15 - c)[1:0], base (15 - c)[3:2], glyph c[1:0], glyph c[3:2]
M2     base (15 - c) and glyph c
M3     n + 1 = base (15 - c) + glyph c + 8
M4     (n + 1) x 17
M5     ((n + 1) x 17 x 257) >> 16
=====  =====================================================================

For example, an input pixel of 200 under a clear panel, glyph 900 and
c = 11 gives 15 - c = 4, so the partial products are 0, 200, 2,700 and
1,800. M2 gives 0 + 4 x 200 = 800 and 2,700 + 4 x 1,800 = 9,900, M3 gives
800 + 9,900 + 8 = 10,708, M4 gives 182,036, and M5 gives
46,783,252 >> 16 = 713, which is floor(10,707 / 15).

The testbench checks every numerator that the ports can produce (7 to 15,352)
through the design. Numerators 0 to 6 cannot occur, because base (15 - c) +
glyph c is never negative.

Read latency
------------

Edges count from the request register. Read data comes back in the
compositor's read data register at edge 6, matched by the video delay, and no
register can be added on this path later.

====  ===========================================  ========================
Edge  Register                                     Slot of the asking beat
====  ===========================================  ========================
0     request register (``bank_rd_*``)             0
1     slice input register                         1
2     bank request register, after arbitration     2
3     SRAM samples the address                     3
4     read data register, after the 8:1 bank mux   4
5     slice output register (``rd_*``)             5
6     read data register, OR of the eight slices   6
7     word store                                   7 reads the coverage
====  ===========================================  ========================

The eight ``rd_data`` words meet in one OR tree before the edge-6 register,
since a slice drives zero when its ``rd_valid`` is low.

Clock gates
-----------

All gates are ``osd_clock_gate`` with ``scan_en`` on the test pin, and all are
open while the core reset is asserted.

================  ======  ===================================================
Gate              From    Open while
================  ======  ===================================================
main              clk     ``vin_valid`` is high, or the busy flag is set
up                main    B is empty or its beat moves on
B data            up      A holds a beat
flow              main    the output spare entry is empty
active set        main    a frame's first beat enters P
input entry (2)   main    a beat is taken into that entry
return entry (7)  main    a returned word goes into that entry
word (36)         main    slot 6 writes that box and parity
output load       main    ``vout_ready`` is high or the output register is empty
================  ======  ===================================================

The busy flag is one flop on the free clock, set while any beat, read or
output is held. It lags by a clock, which costs one edge when work starts
without ``vin_valid`` and never a beat. With no video valid and the pipeline
empty the main gate stays closed, so an idle compositor toggles only the
busy flag and the gate's own clock pin. The first beat opens the main gate
through ``vin_valid`` in the clock in which it arrives.

Size
----

Synthesis at the SS corner with RVT cells gave 25,194 cells, 9,412 of them
flops, in 4,455 square micrometres. The flops are spread as follows:

================  =====  ====================================================
Part              Flops  Contents
================  =====  ====================================================
word store        2,304  36 words of 64 bits
active box set    1,773  18 boxes of 90 bits, 153 window-equality bits
blend             1,690  stage X and five stages of twelve channels
delay line        1,321  8 slots of 158 bits, read tags of slots 0 to 6
box search          991  stages P, A and B
read scheduling     805  pending words, return buffer of 7 words
input and output    527  two input beats, output register and spare
================  =====  ====================================================
