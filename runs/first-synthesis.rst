First synthesis of both levels
==============================

Both levels were synthesized at SS (LVT, RVT and SLVT libraries, flops in
LVT) against their constraints as soon as the RTL elaborated. The slice
came out close to the plan; the top came out at almost three times its
planned cell count.

=============== ========= ========== ============== ================= ======================
Level           Cells     Registers  Cell area      Planned cells     Estimate at 888.8 ps
=============== ========= ========== ============== ================= ======================
``osd_slice``   22,417    5,387      3,449.6 um2    22,000            missed by 14 ps
``gazipur_osd`` 49,870    15,129     7,972.2 um2    18,000            missed by 15 ps
=============== ========= ========== ============== ================= ======================

Cells are standard cells; the slice has its 12 memories besides, and the
top its 8 slices. The estimates are synthesis's own, with an assumed
clock tree and wires; in both the latest path was a register driving an
output port.

The slice floorplan is sized from this area: standard cells and memories
(6,647.9 um2 by their LEF outlines) over a core of 52%, which gives a die
of 171.1 x 116.6 um. Later RTL moved the slice to 22,933 cells and a die of
172.8 x 116.6 um.

Most of the top's registers sit in the compositor (9,614 of 15,741 in a
later run), then the write crossbar (3,266) and the register file (2,282).
The largest groups in the compositor are the overlay words (2,304), the
active box set (1,773), the blend pipeline (1,722) and the video delay
(1,321). The spine is still wide enough: 60.5 um between the slice
columns, of which placed cells fill about a third.

Synthesis also warned that a read in ``rtl/top/osd_read_net.sv`` line 213
can pass the end of a 7-entry array.
