DRC windows of the slice
========================

The slice's drc check runs the deck on 46 of the die's 228 windows (19 x 12
cells of 9.822 x 9.72 um over 186.624 x 116.64 um), one GDS a window.
``scripts/drc_windows.py`` names the cell of each window. On an earlier batch
of about 640 slice windows it failed twice, once naming a cell a second time
in one run and once finding two cells alike. Those run folders are gone, so
we studied the 46 windows of the seed-1 run ``signoff-slice-drc-1``, copied
to ``/var/cache/gazipur-osd/drcwin/slice-seed1`` (md5 sums checked against
the run's folder after the tests).

What a window holds
-------------------

The window files are not clipped. No layer has shapes that end on a common
line around the cell. Each window holds every shape that touches the cell
grown by 0.6 um, kept whole, so M4 wires over a memory run 40 um past the
cell and M5 straps span the die. With the box at the cell grown by 0.600 um,
no routing shape (M2 to M9 and their vias) of the 46 windows lies outside
it. The only shapes outside are one small standard cell (34 shapes in
0.108 x 0.27 um) in 13 windows, up to 10 um away. In ``window44.gds``, over
a memory, that cell is all the window holds below M2, and the window has 517
shapes against 139,446 in ``window0.gds``.

Cause of the old failures
-------------------------

The old script guessed the column and row from the median centre of the
layers whose extent is about one cell, then counted the shapes inside each
of the nine cells around the guess, grown by 1 um. In a window over a memory
most layers hold whole memory shapes or the stray cell, so the guess can
land two cells off. The count then names a neighbour, which another window
may also name, or finds equal small counts. On the 46 windows here the old
script passed and named the same cells as the new one, so the failures were
not reproduced, and this cause is inferred from the data rather than seen.

Fix
---

The script now takes the envelope of the routing shapes as the window's
box, since every one of them touches the true box: the box's left edge lies
at or left of every right edge, and so on. A side is sharp when at least 5
routing shapes end within 0.12 um of it and it lies 0.12 um or less inside
the grown cell. The halo is measured over the run as the outermost of the
sides that lie near the median distance outside a grid line. A sharp side
names its column or row. A side over a memory or at the die's edge is not
sharp and only bounds the box, and the bounds must fit exactly one cell.
The old count is kept as a cross-check: the named cell must hold strictly
more shapes inside it than each of its eight neighbours. A window with no
routing, no sharp side, sides that name no cell or two, or a failed
cross-check is an error, as is a cell named twice in one run. Each output
line now also gives the sharp sides and their largest distance from the
grown cell, after the four old fields.

Results
-------

::

  python3 scripts/drc_windows.py --die 186.624 116.64 --grid 19 12 --jobs 2 \
      --out /var/cache/gazipur-osd/drcwin/out/slice-seed1.txt \
      seed1=/var/cache/gazipur-osd/drcwin/slice-seed1

  seed1: 46 windows of 228, halo 0.600 um from 161 of 184 sides, sharp sides within 0.096 um of the cell grown by it
  union: 46 windows of 228 (20.2%)
  drc_windows PASS

It took 21 s at two jobs. Every window names a distinct cell, and the sharp
sides lie 0 to 0.096 um inside the grown cell. The nearest side beyond the
0.12 um limit lies 0.16 um inside.

============================  =======  ======================================
Sharp sides                   Windows  Example
============================  =======  ======================================
all four                      25       ``window0.gds``, cell (4, 2)
three                         20       ``window9.gds``, cell (7, 0), bottom at
                                       the die's edge
bottom only                   1        ``window44.gds``, cell (12, 6), column
                                       from the bounds of its M5 wires
============================  =======  ======================================

``tests/fixtures/drc_windows_test.py`` builds run folders from
``window0.gds`` of the copy and ran in 11 s:

===========================================  ====  =========================================
Run folder                                   Exit  Printed
===========================================  ====  =========================================
``window0.gds`` as is                        0     cell (4, 2), ``drc_windows PASS``
``window0.gds`` twice                        1     ``window1.gds is cell (4, 2) a second
                                                   time``
only the die outline                         1     ``has no routing shapes (1 others), so
                                                   no clip box``
only shapes longer than the cell by 4 um     1     ``no side where 5 or more routing shapes
(straps and rows)                                  end lies a halo outside a grid line, so
                                                   no clip box``
moved by half a cell in x and y              1     the same
moved by half a cell in x                    1     ``no sharp side, and its routing fits
                                                   columns none``
===========================================  ====  =========================================

A window moved by half a cell fails and is not named by its own box,
because that box lies half a cell off the grid and so is no grid cell.

Not checked
-----------

- The top was not run again, since no window files of a top run were at
  hand. ``drc-windows.txt`` keeps the old script's output.
- The routing layer numbers are those of ASAP7, and the limits of 0.12 um
  and 5 shapes were set on this one run. The sparsest sharp side used has 6
  shapes (top of ``window43.gds``) and the strap-only window at most 2.
- The column of ``window44.gds`` rests on bounds alone.
- The cross-check counts shapes one by one rather than merged, so its
  figures differ from the old ones (317 against 137 in ``window44.gds``), and
  no bad input makes it fail alone.

Cross-check changed
-------------------

On the slice's release run and seed 2, ``window44.gds`` of each (over the
memories at the right edge) failed the count cross-check: the envelope named
column 17 and the count preferred column 18, where the rows' whole M2 rails
reach. The envelope was right: the window holds M5 straps from x = 168.6 um,
which touch column 17 grown by the halo and not column 18. The cross-check is
now that every routing shape touches the named cell grown by the halo. With
it the release run, seed 1 and seed 2 name 46 distinct cells each (91 of 228
in all), and the fixture's six cases give the same results as before.
