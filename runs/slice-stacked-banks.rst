osd_slice: spacing faults between stacked banks
================================================

The first routed slice closed every net, but the detailed router left four
spacing faults on M4, one in each bank column, all at the line where the
upper bank of the column sits on the lower one::

  violation type: Metal Spacing
        srcs: net:_07531_ inst:u_bank_0.u_macro
        bbox = (158.0040, 58.2240) - (158.0280, 58.2720) on Layer M4

Net ``_07531_`` is ``rd_out[0]`` of ``u_bank_1``, the upper bank. The
floorplan stacked the two banks of a column with no gap (``u_bank_0`` from
y = 16.224 to 58.224 um, ``u_bank_1`` from 58.224 um). The first pin of
``fakeram_256x64``, ``rd_out[0]``, lies 48 nm above the bank's lower edge,
so its wire ran 48 nm from the lower bank's M4 obstruction. That obstruction
is a wide shape, and the technology file asks 72 nm between wide metal and
any other shape on M4.

Fix
---

The banks of a column now stand apart (``BANK_STACK_GAP`` in
``flow/osd_slice/floorplan.py``), by a multiple of the M4 pitch so that the
upper bank's pins stay on the M4 tracks. One pitch (48 nm) was not enough:
the faults moved to the two obstructions, which then faced each other at
48 nm::

  violation type: Metal Spacing
        srcs: inst:u_bank_0.u_macro inst:u_bank_1.u_macro
        bbox = (158.0040, 58.2240) - (174.7240, 58.2720) on Layer M4

Two pitches (96 nm) routed clean. The bank block grows from 84.0 to 84.1 um
in height, which the keep-outs round the banks already covered. The
floorplan check passes.

=================== ========= ========= ========= ======== ============
Gap between banks   WNS (ps)  Hold (ps) Faults    Cells    Hold buffers
=================== ========= ========= ========= ======== ============
none                14.3      8.6       4         35,956   4,514
48 nm               15.6      8.3       4         35,581   4,464
96 nm               17.7      7.6       0         36,101   4,804
=================== ========= ========= ========= ======== ============

Timing is that of the routed slice on extracted wires, setup at SS and hold
at FF. The lane memories are stacked the same way (edge lists on the
accumulators) but showed no fault, since the first pin of
``fakeregfile_64x64`` lies 96 nm above its lower edge. They were left as
they were.
