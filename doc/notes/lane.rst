Raster lane
===========

The lane renders one label at a time. It keeps the label's live edges in a
128-entry edge list and, for every scanline of the box, makes the crossings of
the four subscanlines, sums them per pixel, turns the sums into 4-bit coverage
and writes 32 overlay words. Each clock one edge is read and makes two
crossings: engine A on the even subscanline of a pair into accumulator copy A,
and engine B on the odd one into copy B. Two passes over the list therefore
cover the four subscanlines of a line, and the resolve that follows reads one
accumulator word of both copies per clock.

A line with N live edges takes exactly 2N + 128 clocks (N passes of pass 0,
N of pass 1, 128 resolve words) when its segments are in the input buffer and
write credits are available. There is no idle clock between phases or lines.
In the unit testbench a whole label took 10 clocks more than the sum of its
lines, measured from the first beat to the fall of ``lane_busy``.

Line schedule
-------------

The issue stage (``osd_lane_sequencer``) sends at most one operation per clock
into the pipeline. For line L:

#. Pass 0 reads the M edges carried over from line L-1 (entries 0 to M-1),
   then takes the segments that start on line L straight from the head of the
   input buffer. Taking a new segment costs the same clock as reading an old
   edge, so insertion is free. Every edge is written back in place, and a new
   segment is written to the next free entry.
#. Pass 1 reads all N entries again. Edges whose last subscanline is on line L
   retire here, and the others are written back compacted from entry 0, so the
   count at the end of pass 1 is M for line L+1.
#. The resolve issues accumulator words 0 to 127.

Pass 0 ends when the old edges are read and the line is complete, which means
the buffer head starts on a later line or the label's last beat has arrived and
the buffer is empty. It also ends when the list holds 128 edges. The clock that
ends pass 0 already issues entry 0 of pass 1 (or resolve word 0 when N = 0), and
the clock after the last pass 1 read issues resolve word 0. If the line is not
complete and the buffer is empty, the issue stage waits.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - S0
     - Choose the operation, present the edge-list read address, pop a new
       segment from the buffer, reserve a write credit for every fourth
       resolve word.
   * - S1
     - Edge from the edge list, the popped segment or the write-back
       registers. Decide the two crossings, compute x on the odd subscanline
       and x two slopes on, load the write-back register.
   * - S2
     - Write the edge back. Both engines find word, pixel shares and carry
       share. Accumulator read address presented, forwarding decided, carry
       entry selects decoded.
   * - S3
     - Read-modify-write of both accumulator copies on the registered read
       data, carry store update. A resolve word writes zero, reads and clears
       its carry entry, and adds the two copies per pixel.
   * - R4
     - Carry added, prefix sums within the word.
   * - R5
     - Running sum of the line added.
   * - R6
     - Coverage of four pixels, packed into the overlay word.
   * - out
     - ``wr_valid``, ``wr_addr`` and ``wr_data`` from registers.

An overlay word leaves on ``wr_`` seven clocks after its fourth resolve word
was issued. The planned critical path is in S3: register-file read data, the
forwarding multiplexer and a 16-bit add to the write data.

Edge list
---------

The 128 entries are split over two 64 x 64 register files. Entry i is in half
A (``u_edge_rf_a``) for i < 64 and in half B (``u_edge_rf_b``) otherwise, at
address i mod 64. A line with at most 64 edges therefore uses half A only. One
edge is read and one written per clock, so a single read port and a single
write port per half are enough, and the halves need no other arrangement.

The entry holds x at the even subscanline of the next pass that reads it. A new
segment that starts on an odd subscanline is stored with x one slope earlier
and the skip flag set, so engine A makes no crossing for it in that pass. A new
segment that starts in the second half of the line makes no crossing in pass 0
and keeps its x for pass 1.

Forwarding and bypass
---------------------

The register files return the old word when a word is read on the edge that
writes it, so the lane never uses such a read and turns the read off.

Edge list bypass
   Pass 1 reads entry i N clocks after pass 0 read it. With N = 1 the pass 0
   result is still in S1 when pass 1 issues, and S1 takes it from the
   write-back register one clock later. With N = 2 the pass 0 write happens on
   the same edge as the pass 1 read, and S1 takes the value from a second
   register that holds the write-back data one clock longer. From N = 3 the
   entry is read from the register file. The issue stage decides this by
   comparing indices, so stalls in pass 0 are handled as well, and a line with
   one or two edges adds no bubble.

Accumulator forwarding
   The word written in S3 on one clock may be the word read in S2 on the same
   clock. The next S3 then takes the sum from a register that holds the last
   write data, instead of the read data. This covers both engines on their own
   copies, the first resolve words after the last crossings of a line, and the
   first crossings of the next line after the resolve's zero writes.

Carry store
   The carry store is 127 entries of 16-bit flip-flops (entry 0 is never
   used). Its read-modify-write completes within S3, so it needs no
   forwarding. When both engines carry into the same entry in one clock (a
   steep edge on the last pixel of a word), their shares are added in S2 and
   entered through one port.

Resolve and writes
------------------

Resolve word k adds the two copies and carry entry k for pixels 4k to 4k+3,
forms the prefix sums, and turns each into coverage
(min(abs(S), 256) * 15 + 128) / 256 using shifts and a subtraction. Four words
fill one overlay word, written to ``base + 32 * line + column``. A label writes
every line of its box, and segments are clipped at the box's last subscanline
as they enter the buffer.

Write credits are taken when the fourth word of an overlay word is issued. If
none is left, the issue stage waits, so a beat always leaves the lane as soon as
it is complete. To sustain a line with N = 0 (one overlay word every four
clocks with four credits), ``wr_ready`` must return at the lane ports within 8
clocks of the ``wr_valid`` it answers.

Input buffer and credits
------------------------

The input buffer has 32 entries. Beats are clipped to the box height on
arrival. Empty segments, including the empty beat that may close a label, are
consumed at once and never take an entry. ``seg_ready`` returns one credit per
clock for each segment taken or dropped and each empty beat. A beat that
arrives while the lane is idle starts a label and sets ``lane_busy``.

A segment is dropped, with one ``lane_overflow`` pulse, when it would raise the
live count of its line above 128. After pass 0 has ended on a full list, the
remaining segments of that line are dropped as they reach the buffer head,
during pass 1, the resolve or, on the last line, before the label ends.

Clear after reset
-----------------

After reset the issue stage sends 128 clear operations through the pipeline.
Each writes zero to one word of both accumulator copies and clears the
matching carry entry. During the clear ``lane_busy`` is 1 and no segment credit
is returned, although beats that arrive are kept in the buffer. The edge list
is not cleared, since entries are only read below the live count.

Busy and activity
-----------------

``lane_busy`` is 1 during the clear and from the first beat of a label until
its last overlay word has been sent. Write credits still on their way back are
counted when they arrive, since ``wr_ready`` opens the slice's lane clock gate.
``lane_active`` is ``lane_busy`` or segment credits still owed. Work in flight
needs no other term: it only exists while ``lane_busy`` is 1, and a pipeline
that the clock gate stops resumes where it stood.
