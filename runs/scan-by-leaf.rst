Scan chains reordered by clock leaf; GDS without dates
======================================================

Why
---

Almost a fifth of the routed top's cells were hold buffers (15,603 of
83,529 in the layout of ``49b1b0a``). A count on the top's database after
the clock tree (``4_cts.odb``, built again at ``cd7d364``) traced each scan
input back through buffers to the flop that launches into it and compared
the two flops' clock nets:

=====================  ===============  =============  ===========================
Level, after the tree  links in a leaf  across leaves  of those, buffered
=====================  ===============  =============  ===========================
top                    6,624            9,194          16 in a leaf, 5,052 across
slice                  3,470            3,651          17 in a leaf, 789 across
=====================  ===============  =============  ===========================

Of the top's 10,773 hold buffers at that stage, the ones whose loads end on
scan inputs numbered 7,682 and those on data inputs 2,088. The stitch after
global placement orders a chain by location alone, while the tree's leaves
are drawn later; where consecutive flops hang on different leaves, the skew
between leaves at FF, with its derates, takes buffers, and within a leaf it
almost never does.

What changed
------------

``flow/scan_restitch.tcl`` (``f145777``), sourced by both levels'
``after_tree.tcl`` before the repair: each run of flops of one clock
between fixed points keeps its members and its first and last flops; the
flops between are grouped by clock net, the groups ordered by where the old
chain passed them. The chains keep their lengths, heads and tails.

============  ==========================  ====================
Level         links across leaves         scan inputs moved
============  ==========================  ====================
slice         3,664 -> 253                3,656
top           9,194 -> 935                9,179
============  ==========================  ====================

``make check-restitch`` (CI step 11) moves one scan input onto another's
net in the slice's tree database and runs the reorder, which stops::

  bad input: buffer_bank\[1\]\[3\]$_DFFE_PP_ takes its scan input from _00919_, as buffer_data\[1\]\[23\]$_DFFE_PP_ does
  bad input caught: scan restitch: buffer_data\[2\]\[23\]$_DFFE_PP_ feeds two scan inputs

The same commit's layouts, from the flow's stage reports (SS setup, FF hold,
extracted wires after routing):

============================  ====================  ===================
Figure                        before (``cd7d364``)  after (``f145777``)
============================  ====================  ===================
slice routed cells            36,080                34,947
slice hold buffers            4,570                 3,454
slice setup SS / hold FF      +12.4 / +8.6 ps       +23.7 / +11.1 ps
top routed cells              83,529                76,623
top hold buffers              15,603                8,448
top setup SS / hold FF        +10.9 / +7.1 ps       +26.7 / +9.8 ps
============================  ====================  ===================

A top built with the reorder on the old slice's views had 6,717 hold
buffers. On the new slice's views its tree came out about 45 ps longer (the
top's registers at 616 ps mean at SS against 576 ps), and hold repair then
added buffers on short register-to-register paths between leaves: of the
8,448, 6,011 end on data inputs (3,994 behind an inverter on a flop's QN)
and 1,207 on scan inputs. The tree's length was not traced further.

``flow/gds_dates.py`` (``a3e3fa8``) sets the dates in the GDS headers to
zero after each level's final stage. Two final stages of the same routed
slice, and two of the same top, gave files of the same checksum
(``b271528b...`` and ``d0f01c70...``). CI step 11 also runs it on a small
GDS written by ``tests/fixtures/gds_dates_test.py``, with a file cut short
and one without ENDLIB, which it refuses.

Sign-off of these layouts
-------------------------

``make signoff SIGNOFF_THREADS=10 SIGNOFF_ARGS=--record`` at ``a3e3fa8``,
beside other runs (slice 13 minutes, top 46 minutes)::

  signoff run signoff/osd_slice.toml -j 10 --record

  PASS  slack        36 of 36 items passed, 181 s
  PASS  gatesim      16 of 16 items passed, 660 s
  PASS  drc          3 of 3 items passed, 676 s
  PASS  ir           2 of 2 items passed, 733 s
  PASS  mutants      2 of 2 items passed, 735 s
  SIGNOFF PASS osd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  signoff run signoff/gazipur_osd.toml -j 10 --record

  PASS  slack        42 of 42 items passed, 267 s
  PASS  power        4 of 4 items passed, 604 s
        note: each osd_slice counts with the 39.22 mW of its own run
  PASS  ir           2 of 2 items passed, 1053 s
  PASS  mutants      2 of 2 items passed, 1505 s
  PASS  drc          3 of 3 items passed, 2774 s
        note: the deck ran on 459 of the die's 2295 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS gazipur_osd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==============================  ==============================
Figure                     osd_slice                       gazipur_osd
=========================  ==============================  ==============================
setup, func                +25.7 SS, +118.2 TT, +166.4 FF  +29.1 SS, +126.2 TT, +176.2 FF
hold, func                 +8.6 SS, +13.4 TT, +10.3 FF     +16.1 SS, +13.8 TT, +9.1 FF
setup, hold, shift         +3.40 ns, +8.6 ps               +4.03 ns, +9.1 ps
IR drop VDD, VSS           0.57%, 0.49% (of 1.0%)          1.995%, 1.70% (of 2.0%)
power at TT                39.22 mW                        331.4 mW
=========================  ==============================  ==============================

Slack in ps unless marked. The project's own checks in the same target
passed: flat timing func setup +12.5 ps at SS and hold +5.8 ps at SS, +8.4
ps at FF (shift setup +4.03 ns); scan shift through all 16 chains (4,562 to
4,563 clocks each); reset from X; read latency 6 cycles for all 64 pairs;
SLVT share slice 4.2%, top 6.1%; idle over full-load standard-cell power
3.02% (3.885 against 128.451 mW). ``signoff/pending`` had no rows.

The top's drop stayed at the limit; ``runs/top-mesh-over-slices.rst``
takes it up.
