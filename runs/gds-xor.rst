GDS XOR of the top
==================

``scripts/gds_xor.py`` compares two GDS files of the top and lists the
10 um windows of the die in which any layer's XOR is not empty. It first
compares the two cell trees with KLayout's LayoutDiff and then XORs only the
windows that a differing shape or instance touches in any of its placements,
each window in a tiled run of four threads. We ran it on the release 1.0 top
(``6_final.gds`` of the release build, 166,728,664 bytes, md5
``43c38867...``) against two files in ``build/gds_xor/``. One is a byte
copy. The other was written by ``tests/fixtures/move_gds_shape.py``, which
moved the top's wire on 30/0 nearest the die centre (net ``net17144``, 18 nm
wide) by 0.5 um in x, from x 219.456 to 219.956 um. The wire runs from y
247.23 to 253.845 um and so crosses a window edge, which makes windows 21 24
and 21 25 the ones it touches before and after. The machine has 15 cores and
was kept busy by other runs (load about 16), so the times are not those of
an idle machine.

Runs
----

With ``TOP`` the release GDS::

  python3 tests/fixtures/move_gds_shape.py $TOP build/gds_xor/6_final_moved.gds
  python3 scripts/gds_xor.py --out build/gds_xor/copy.txt $TOP build/gds_xor/6_final_copy.gds
  python3 scripts/gds_xor.py --out build/gds_xor/moved.txt $TOP build/gds_xor/6_final_moved.gds
  python3 scripts/gds_xor.py --out build/gds_xor/moved_expected.txt \
      --expect build/gds_xor/moved_windows.txt $TOP build/gds_xor/6_final_moved.gds
  python3 scripts/gds_xor.py --every-window --out build/gds_xor/moved_every.txt \
      $TOP build/gds_xor/6_final_moved.gds

``moved_windows.txt`` holds the lines ``21 24`` and ``21 25``.

==============================  ====  ======================  ==========
Run                             Exit  Windows listed          Time
==============================  ====  ======================  ==========
byte copy                       0     none                    14.7 s
wire moved                      1     21 24, 21 25            16.5 s
wire moved, both expected       0     21 24, 21 25 expected   16.6 s
wire moved, ``--every-window``  1     21 24, 21 25            1,219.3 s
==============================  ====  ======================  ==========

The run on the moved wire printed::

  # gds_xor: top gazipur_osd, die 0,0 to 447.552,501.12 um, 45 x 51 windows of 10 um
  # gds_xor: cell trees: 2 shapes and 0 instances in one file only
  21 24  x 210 220  y 240 250  30/0 0.099306 um2
  21 25  x 210 220  y 250 260  30/0 0.137952 um2
  # gds_xor: 2 windows differ (2 of 2295 windows XORed)
  # gds_xor: 16.5 s at 4 threads: reading 11.2 s, cell trees 3.3 s, XOR 2.0 s
  # gds_xor FAIL

Most of the time goes into reading the two files. The run with
``--every-window`` XORed all 2,295 windows in 1,205 s at 294% CPU and found
the same two windows with the same areas, so on this change the comparison
of the cell trees left nothing out. Both kinds of run peaked at about 0.7 GB.

Seen to fail
------------

``tests/fixtures/gds_xor_test.py`` writes a layout of 40 x 30 um (12
windows) into a temporary folder under ``build/``, with a cell ``block``
placed twice (once turned by 90 degrees), a cell ``leaf`` placed 13 times
and shapes of the top on three layers. It compares edited copies with it,
each once as is and once with ``--every-window``, and the two must list the
same windows. It passed in 6 s:

=======================================  ====  ==========================
Copy                                     Exit  Windows listed
=======================================  ====  ==========================
byte copy                                0     none
a box of the top moved by 0.5 um         1     1 1, 2 1
the same, both windows expected          0     1 1, 2 1
the same, only 1 1 expected              1     1 1, 2 1 (one not
                                               expected)
a polygon of ``block`` moved by 0.5 um   1     0 0, 1 0, 2 2, 3 2
a box on the new layer 50/0              1     3 0, with the line
                                               ``layer 50/0 only in B``
one more ``leaf``                        1     0 2, with ``cell leaf
                                               placed 13 times in A, 14
                                               in B``
=======================================  ====  ==========================

A file cut short, a missing file, another database unit, a top cell
without shapes, a top cell of another name, a ``--top-cell`` that is not
there and a missing ``--expect`` file each gave exit 2 with the reason.
While the script was being written the test caught a real fault. The tiled
run of one window kept its tile origin at 0,0 and so XORed window 0 0 in
its place, and the moved box was missed without ``--every-window``.

Not checked
-----------

Labels are compared by string and position only, so a change of a label's
size, font or orientation is not seen, and neither is a change of a shape's
properties (the net names). A window is listed only where the XOR has area,
so a shape that merely touches the window's edge does not make it differ.
Cells are matched by name, so a renamed cell shows as instances in one file
only and its windows are XORed, where they then match. The test is not yet
a step of ``scripts/test_all.py``.
