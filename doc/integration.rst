gazipur-osd integration notes
=============================

gazipur-osd is delivered as one hard block, ``gazipur_osd``, with its eight
slices (``osd_slice``) placed and routed inside it. The chip team provides two
clocks, two resets, one supply fed from the SoC's bumps and the tester's scan
access, and connects the block to a video source and a video receiver, to a
segment stream from the DMA and to an APB port. It receives the block's
layout and views, which are listed in `Hand-off views`_. Ports, formats and
registers are specified in *gazipur-osd interface*, and the design in
*gazipur-osd specification*.

Release 1.1 is release 1.0 with the ``pclk`` limit of finding C-2 removed and
the input ports closed from the fall of ``rst_n``, by a functional ECO on the
routed top (top GDS ``7af7cfff...``, the slice unchanged). Its top LEF is
release 1.0's byte for byte, and the sections below that it changes say so:
`Clocks`_, `Resets`_ and `Scan and test`_. Measured figures name the run that
made them. Unless a figure says otherwise, it belongs to the layouts of
release 1.0 (tag ``v1.0``, commit ``932c66e``; the layouts of ``6a7f096``, top
GDS ``43c38867...``, slice GDS ``1412287e...``), and release 1.1's top gives
the same within the figures' last digit or as its change record states
(``runs/eco-release-1.1.rst``). Where a paragraph names ``81e9325`` (top GDS
``11236f73...``, the same slice), its figure was not measured again on the
release layouts, whose top was rebuilt after it; it comes from the final stage
reports of the flow or from ``make clock-report`` on those layouts.


Clocks
------

=========  ============  ==========  =========  ==================================
Port       SDC clock     ``func``    ``shift``  Limit
=========  ============  ==========  =========  ==================================
``clk``    ``core_clk``  888.8 ps    10 ns      1.125 GHz at most, and at least
                                                twice the ``pclk`` frequency
``pclk``   ``apb_clk``   10 ns       10 ns      period of 10 ns or more, with no
                                                upper limit, in every mode
=========  ============  ==========  =========  ==================================

In ``func`` the two clocks are unrelated in phase, and need no frequency
relation beyond the limits above. Every signal that crosses between them
enters a two-flop synchronizer or a register that the APB handshake holds
still while it is read, and the constraints bound each crossing to one core
period without a hold check. In ``shift`` the tester drives both clocks from
one source, in phase, and the constraints time them as one clock. The single
scan step from ``core_clk`` to ``apb_clk`` flops is then timed like any other
shift path.

``clk`` must run at least twice as fast as ``pclk`` for two reasons. The
register file's side of the handshake takes about four ``clk`` cycles, and the
access lengths and reset bounds that *gazipur-osd interface* gives in ``pclk``
cycles count on that ratio. And when ``presetn`` cuts an access, it clears the
bridge's request on the next ``pclk`` edge, and from the edge after that the
bridge's address, data and direction registers follow the bus again. The
register file may take the request up to three ``clk`` edges after it rose,
so at a lower ratio it could carry out an access that no master addressed to
the block.

``clk`` must not run faster than 1.125 GHz. Sign-off's slack check of the
top, with the slices by their views, leaves 17.9 ps of setup at SS and
10.2 ps of hold at FF in ``func`` (release 1.1's record run at ``bb9042c``;
release 1.0's release run gave 18.0 and 10.2). Flat timing of both levels
leaves 11.7 ps of setup at SS, on release 1.1's new path from
``core_reset`` to ``seg_tready``, and 9.6 ps of hold at FF (the project's
flat timing check in ``make handoff``, on release 1.1's layouts; 25.5 and
9.6 ps on 1.0's). The slow Liberty view of release 1.1 gives ``clk`` a
minimum period of 849.89 ps.

``pclk`` may run at any period from 10 ns up, at any phase against ``clk``,
and may stop. Release 1.0 needed a ``pclk`` of 20 ns or less (finding C-2 of
the *Design review*): at 22 ns and slower its bridge could see the shortest
core reset late, and a write then landed behind a PSLVERR. Release 1.1
removes that limit (section `Resets`_). The Liberty views give ``pclk`` a
minimum period of 1,018.87 ps at SS, but the constraints, and so the timing of
the crossings, assume 10 ns: the chip's clock plan must not run ``pclk``
faster than that.

These signals cross between the two clocks:

=====================================================  ==================  ==========================================
Signal                                                 From, to            Through
=====================================================  ==================  ==========================================
``u_apb_bridge.req``, the bridge's request             ``pclk``, ``clk``   two flops (``u_regs``)
``u_regs.bridge_ack``, the acknowledge                 ``clk``, ``pclk``   two flops (``u_apb_bridge``)
``u_reset_ctrl.apb_reset_flag``, the core reset level  ``clk``, ``pclk``   two flops, ``u_reset_ctrl.u_core_reset_level``,
                                                                           cleared by the APB reset
``u_reset_ctrl.apb_reset_echo``, its copy (1.1)        ``pclk``, ``clk``   two flops, ``u_reset_ctrl.u_apb_reset_seen``
the access (``write``, ``word``, ``wdata``)            ``pclk``, ``clk``   held still by the handshake, loaded on the
                                                                           synchronized request
the read data (``u_regs.bridge_rdata``)                ``clk``, ``pclk``   held still by the handshake, loaded on the
                                                                           synchronized acknowledge
=====================================================  ==================  ==========================================

The constraints bound every path between the clocks to one core period
(888.8 ps) with no hold check, the new ones of release 1.1 as the old, and
sign-off's crossing check reads the same list
(``signoff/gazipur_osd_1_1.toml``, ``[[crossing]]``).

The block's own clock trees delay each edge before it reaches the
registers. The port budgets count from the mean arrival at the registers
(section `Port timing`_), and the Liberty views hold these delays as the
clock pins' clock tree path arcs:

=====================================  ======================  ======================
Arrival, in ps after the port's edge   SS min / mean / max     FF min / mean / max
=====================================  ======================  ======================
``clk`` at the top's registers         439.2 / 451.7 / 471.1   263.6 / 275.4 / 290.7
``clk`` at the slices' clock pins      216.1 / 218.9 / 221.0   140.6 / 143.9 / 146.3
``clk`` at the slices' registers       435.4 / 446.0 / 457.8   269.8 / 280.4 / 291.6
``pclk`` at the APB registers          124.8 / 125.7 / 126.9   75.1 / 75.9 / 76.9
=====================================  ======================  ======================

These are the arrivals in mode ``func`` of ``make clock-report`` on the
release layouts (run by ``make handoff`` at ``932c66e``), the slices'
registers taken flat with each instance's SPEF.
Mode ``shift`` gives the same to 0.1 ps. The top's tree starts with two
root buffers beside the clock port, one for the eight slices' clock pins and
one for the top's own registers, and is built of LVT buffers.


Resets
------

Both resets are active low and may be asserted asynchronously, at any time
and in any order. Each is released through a reset synchronizer of two flops
with an asynchronous clear (``DFFASRHQNx1_ASAP7_75t_L``), which are the only
flops of the block with an asynchronous reset. Every other register is reset
synchronously from the internal resets.

=============  ===========  =================================================  =========================
Input          Domain       Internal reset                                     Shortest internal reset
=============  ===========  =================================================  =========================
``rst_n``      ``clk``      asserted at once, released on the second ``clk``   41 ``clk`` cycles
                            edge after ``rst_n`` rises and then held 40 more   (36.4 ns at 888.8 ps)
                            clocks by a stretch counter
``presetn``    ``pclk``     asserted at once, released on the second ``pclk``  as long as ``presetn``
                            edge after ``presetn`` rises                       plus two ``pclk`` edges
=============  ===========  =================================================  =========================

The design sets no minimum width on either input. A pulse that clears the
synchronizer's flops is a full reset of its domain, and the stretch makes a
core reset last at least 41 clocks however short the pulse on ``rst_n``. The
kit's SS Liberty asks for about 30 ps low on the flops' clear pin. The
constraints bound each reset from its port to its synchronizer to one period
of its clock and check no removal, because the release is synchronized.

``clk`` must run while ``rst_n`` is asserted and from its release on.
``seg_tready`` and ``vin_ready`` fall as soon as ``rst_n`` falls, through the
synchronizer's clear and one gate, and stay 0 until the spine has left reset,
so no beat is taken and then lost, however short the pulse. At SS they fall
0.36 ns (``seg_tready``) and 0.38 ns (``vin_ready``) after ``rst_n`` (``make
eco-timing``, which enables the timer's arcs through clear pins for this path,
on release 1.1's final top). The constraints time the path from the
synchronizer's clock to the ports with the ports' budgets, and bound ``rst_n``
only to the synchronizer, as before. ``vout_valid`` falls at the third ``clk``
edge after the fall, and until then offers only beats computed before the
reset. After ``rst_n`` rises, the spine leaves reset 43 ``clk`` edges later
and the slices one edge after it, and each lane then spends 128 clocks
clearing its accumulators. A label sent meanwhile waits, so firmware needs no
delay. ``pclk`` must run while ``presetn`` is asserted for the APB outputs to
settle, and the bridge leaves reset on the second rising edge of ``pclk``
after ``presetn`` rises.

A reset of one domain leaves the other running. For any ``pclk`` period from
10 ns up, an APB access that overlaps a core reset, from its setup phase to
its PREADY, either completes before the reset with OKAY and its effect, or
ends with PSLVERR and has no effect. It ends at most four ``pclk`` cycles and
two ``clk`` cycles after ``rst_n`` falls, or after its setup phase if that is
later (six and two when the reset begins less than eight ``pclk`` cycles after
an earlier one ended). An access whose setup phase begins up to four ``pclk``
cycles after the core reset ends (eight after a reset close behind another)
may also end with PSLVERR, and then has no effect either. No access hangs. An
access whose PREADY is already 1 when ``presetn`` falls completes at the first
``pclk`` edge after the fall, and after that edge no access completes while
``presetn`` is asserted. The core leaves reset without ``pclk``: a stopped
``pclk``, or ``presetn`` held low, never holds the video path or the lanes in
reset. In a four-state simulation from X, assert both resets together at least
once at power-up: with separate pulses the reset level's flag and its copy
stay X, which silicon does not show. The specification gives the full table
(*gazipur-osd specification*, section *Resets*).


Pins
----

The die is 447.552 x 501.12 um (224,277 um2), with a spine of 67.4 um running
north to south down its middle. The outline has been frozen since the RTL
freeze, and the locked sign-off limits hold it as a goal of at most
224,300 um2. All 331 pins of video in, the segment stream, APB, clocks, resets
and scan are on the south edge within the spine, and the 124 pins of video
out are on the north edge, also within the spine. Pins are on M5 and M7, and
the LEF gives each pin's exact shape.

The tables below are written by ``scripts/pin_table.py`` from the top's final
DEF and LEF in the layouts of ``81e9325``; run again on the release layouts,
it writes the same tables, line for line. The script stops when the two
files disagree on any pin. The x range gives the centres of the first and
last pin of the port, from the die's west edge.

.. Written by scripts/pin_table.py --def build/gazipur_osd/orfs/results/asap7/gazipur_osd/base/6_final.def
   --lef build/gazipur_osd/abstract/gazipur_osd.lef --macro gazipur_osd

===============  ======  ====  =====  =====  =====  ==================
Port             Dir     Bits  Edge   on M5  on M7  x (um)
===============  ======  ====  =====  =====  =====  ==================
``apb_paddr``    input   12    south  6      6      203.408 to 226.764
``apb_penable``  input   1     south  0      1      195.472
``apb_prdata``   output  32    south  20     12     195.852 to 200.652
``apb_pready``   output  1     south  1      0      197.292
``apb_psel``     input   1     south  0      1      195.600
``apb_pslverr``  output  1     south  1      0      195.564
``apb_pwdata``   input   32    south  16     16     197.388 to 237.072
``apb_pwrite``   input   1     south  0      1      198.032
``clk``          input   1     south  1      0      214.860
``pclk``         input   1     south  1      0      203.052
``presetn``      input   1     south  1      0      192.396
``rst_n``        input   1     south  1      0      198.156
``scan_en``      input   1     south  1      0      227.244
``scan_in``      input   16    south  8      8      194.832 to 254.864
``scan_out``     output  16    south  10     6      192.108 to 255.468
``seg_tdata``    input   64    south  36     28     195.276 to 203.724
``seg_tdest``    input   5     south  3      2      200.748 to 201.616
``seg_tlast``    input   1     south  1      0      202.860
``seg_tready``   output  1     south  1      0      202.476
``seg_tuser``    input   1     south  0      1      201.872
``seg_tvalid``   input   1     south  1      0      202.380
``vin_data``     input   120   south  66     54     192.400 to 253.932
``vin_eol``      input   1     south  1      0      250.956
``vin_ready``    output  1     south  0      1      247.824
``vin_sof``      input   1     south  0      1      236.176
``vin_tag``      input   16    south  9      7      248.208 to 254.412
``vin_valid``    input   1     south  1      0      247.500
``vout_data``    output  120   north  64     56     199.056 to 226.572
``vout_eol``     output  1     north  1      0      247.980
``vout_ready``   input   1     north  0      1      246.672
``vout_sof``     output  1     north  0      1      226.832
``vout_valid``   output  1     north  0      1      247.568
===============  ======  ====  =====  =====  =====  ==================

=======  =====  ======  ==========  ==========  ================
Supply   Layer  Straps  Width (um)  Pitch (um)  x (um)
=======  =====  ======  ==========  ==========  ================
``VDD``  M9     74      2           6           6.080 to 444.080
``VSS``  M9     74      2           6           3.080 to 441.080
=======  =====  ======  ==========  ==========  ================

The supply straps run the die's full height on M9, from y = 1.071 um to
500.049 um, with a strap of the other rail between each two straps of one
rail (section `Supplies`_).


Port timing
-----------

Each budget is the delay outside the block, in both directions: the input
delay that the block accepts and the output delay that it meets. Budgets
count from the mean clock arrival at the block's registers (section
`Clocks`_). Every minimum delay is 0, so the outside must hold data at least
until the clock edge. The budgets in ``func`` of video, the segment stream
and APB are locked sign-off limits. The others, and every driver and load,
are set in the top's sign-off configuration and in the constraints
(``constraints/gazipur_osd.sdc``), which the sign-off runs check against
each other.

==================================  =====  ========  =========  =========  ====================================
Ports                               Edge   Clock     ``func``   ``shift``  Why
==================================  =====  ========  =========  =========  ====================================
video in (``vin_*``)                south  ``clk``   356 ps     3 ns       the video source abuts the block
video out (``vout_*``)              north  ``clk``   444 ps     3 ns       the receiver is across a channel
segment stream (``seg_*``)          south  ``clk``   489 ps     3 ns       the DMA is far
APB (``apb_*``)                     south  ``pclk``  5 ns       3 ns       half the period of a 100 MHz bus
``scan_in``, ``scan_out[14:0]``     south  ``clk``   88.9 ps    5 ns       the ports stand still in ``func``,
                                                                           and the tester's paths run through
                                                                           the SoC's pads in ``shift``
``scan_out[15]``                    south  ``pclk``  1 ns       5 ns       chain 15 ends in the APB registers
``scan_en``                         south  ``clk``   held at 0  held at 1  sign-off times neither mode with
                                                                           it moving
==================================  =====  ========  =========  =========  ====================================

In ``shift`` every data port other than scan gets 30% of the 10 ns period,
and the scan ports 50%. In ``func`` the scan ports get 10% of their clock's
period. ``rst_n`` and ``presetn`` have no budget, only the bound of section
`Resets`_.

Every input is taken as driven by ``BUFx4_ASAP7_75t_R``, in both modes. The
output loads follow from where each port goes, at about 0.17 fF/um of wire and
0.5 fF for a gate input:

============================================================  =====  ============================================
Outputs                                                       Load   Reason
============================================================  =====  ============================================
``vin_ready``                                                 2 fF   the neighbour abuts, a few um and one gate
``vout_valid``, ``vout_data``, ``vout_sof``, ``vout_eol``     5 fF   crosses a channel, about 25 um of wire
``seg_tready``                                                10 fF  toward the far DMA, about 55 um to the
                                                                     SoC's first repeater
``apb_prdata``, ``apb_pready``, ``apb_pslverr``               10 fF  the APB interconnect is outside the
                                                                     block's neighbourhood
``scan_out``                                                  10 fF  to the SoC's test access
============================================================  =====  ============================================

A heavier load or a weaker driver must be buffered outside the block,
because the block's timing was closed with these.


Supplies
--------

The block has one supply, VDD and VSS, at 0.7 V typical, 0.63 V at the slow
corner and 0.77 V at the fast one. Its grid ends in a mesh of M8 and M9
straps, 2 um wide every 6 um on both layers, and the M9 straps are the supply
pins, 74 of each rail, with VDD and VSS alternating 3 um apart. The block
obstructs every layer from M1 to M9 over its whole area, so chip routing must
go around it.

The static IR-drop limit of 3% per rail is split between the levels: 2.0% on
the top's grid and 1.0% within each slice, counted from the M9 pins. The
SoC's own drop to the bumps comes on top of the block's 3% and is the chip
team's to budget. The top's drop analysis assumes a flip-chip array that
gives each rail a bump every 50 um in both directions (VDD from (25, 25) um,
VSS offset by half a pitch), each landing on a 16 um pad on the M9 straps,
with the package holding the bumps at the supply. That is about 8 x 10 bumps
of each rail over the block. ``scripts/bump_sources.py`` (``make
power-sources``) turns this array into the analysis's feed points. A coarser
pitch or a smaller pad must be checked with a new drop analysis of the top.

With those bumps, the top's release run at ``932c66e`` read 1.52% on VDD
(10.6 mV at ``u_slice_4``) and 1.19% on VSS (8.3 mV at ``u_slice_7``) at
the top, at 330.75 mW for the block at TT on the workload. Within a slice,
the slice's release run read 0.57% on VDD (4.0 mV) and 0.49% on VSS, at
39.16 mW a slice. The analysis draws each slice's current on its M6 pins
at the slice's centre column, so the top's worst points are there. The power and drop rest on the memories'
estimated power (2.5 mW a bank, 1.5 mW a 64x64 file, 2 mW a 128x64 file).


Scan and test
-------------

The block has 16 scan chains. Chain i (i = 0 to 15) enters at ``scan_in[i]``,
runs through chain i mod 2 of slice i / 2 (3,573 flops) and then through 989
to 993 of the top's flops, and leaves at ``scan_out[i]``. The chains hold
4,562 to 4,566 flops, 73,009 in all. Release 1.1 added four core flops to
chain 6 (4,566) and two APB flops to chain 15 (4,564), each in the segment
of its clock; every other chain is as in release 1.0. ``scan_en`` = 1 shifts every chain. It
is the only test control, and the block has no test-mode input. Shift runs at
100 MHz with ``clk`` and ``pclk`` driven in phase from the tester.

Chain 15 ends in the APB registers. It passes from ``core_clk`` to
``apb_clk`` through a lockup latch (``DLLx1``, ``scan_lockup_0``) that is
open while the core clock is low, and ``scan_out[15]`` is timed from
``pclk``. No chain passes from ``apb_clk`` back to ``core_clk``. The kit's
scan flops have an inverted output only, so a chain with an odd number of
flops (4,563) inverts between ``scan_in`` and ``scan_out``. These are chains 1 to 4, 7 to 9 and 11
to 14.

Eight flops are left off the chains: the two flops of each reset synchronizer,
which have an asynchronous clear and no scan twin, and the two flops of each
synchronizer of the APB handshake. The 96 memories are outside the chains, and
the block has no memory built-in self-test.

The project's scan shift check traced every chain in the final netlists of
release 1.0 (``make signoff`` at ``932c66e``) and of release 1.1 (at
``bb9042c``) and flushed a pseudo-random stream through all 16 from an
all-X start, in a four-state simulation at 10 ns, with both resets asserted
for the first half of the stream and released for the second. Every chain
shifted without error (``scripts/check_scan_shift.py``, the command of
``make -f scripts/checks.mk NETLIST_STAGE=final check-scan-shift``). No test
patterns were generated and no fault coverage was measured for release 1.0.


Hand-off views
--------------

================  ==================================================================
View              Contents
================  ==================================================================
GDS               the block with both levels merged
LEF               abstract with pins, supply pins and obstructions
Liberty           timing views at the slow, fast and typical corners, each written
                  in a session of its own, on extracted wires and without port
                  drivers; each clock pin's minimum period is the block's own
netlist           Verilog of the top, and of ``osd_slice``, which it instances
                  eight times; scan stitched
SPEF              extracted parasitics of the top and of one slice (read for each
                  instance with ``read_spef -path``); one set of extraction rules
                  serves every corner
SDC               plain constraints for the modes ``func`` and ``shift``, with the
                  port budgets as numbers
================  ==================================================================

``make handoff`` builds all of them from a clean checkout into
``build/handoff``, with their checksums. The SRAM macros inside
the slices have a typical timing view only, so every timing figure through a
macro (taken with a 10% derate), the power, and the IR drop are estimates.


Hand-off files and slice budgets
--------------------------------

``make handoff`` writes the files below into ``build/handoff``. Each is
copied from the current build of the layouts and their reports, or made from
them. The target first brings both levels, their abstracts and the clock
report up to date, and then runs ``make handoff-views``, which does the rest
with the layouts as they stand. Every part is a stage of its own that runs
again only when the content of its inputs changes, so a rebuild of either
level renews what depends on it and keeps the rest. After a rebuild of both
levels the hand-off took 21 minutes at three sessions, most of it for the
testbench runs and the power, and with nothing changed it takes a few
seconds. Nothing in ``build/handoff`` is kept in git.

The list is kept in ``scripts/handoff_manifest.py``, and the table below is
printed from it (``python3 scripts/handoff_manifest.py rst``). The folder
also holds the list as ``MANIFEST.txt`` and the checksums as
``SHA256SUMS``. ``scripts/check_handoff.py`` runs at the end of every
``make handoff`` and fails when a listed file is missing or empty, when the
folder holds a file that the list does not, or when a file does not match its
checksum. ``make handoff-bad`` shows it failing on a copy of the folder
without ``osd_slice_fast.lib`` and on one with a changed ``spef_map.txt``, and
shows each script below failing on a bad input of its own. A layout that
changes while the stages run would mix old and new parts, so the target
compares the layouts' checksums at its end with those at its start. On a
difference it fails and removes ``SHA256SUMS``, and the folder fails its
check until the hand-off is made again.

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 8 8 4

   * - File
     - What it is
     - How it was made
     - Corner
     - Mode
     - In git
   * - ``gazipur_osd.gds``
     - the block: the top with its eight slices merged
     - final stage of the top (merge of the slice's GDS), checked by handoff_gds.py
     - -
     - -
     - no
   * - ``osd_slice.gds``
     - the slice's own layout
     - final stage of the slice
     - -
     - -
     - no
   * - ``gds_check.txt``
     - the check that the block's GDS holds the slice's in all eight places
     - handoff_gds.py
     - -
     - -
     - no
   * - ``gazipur_osd_flat.v``
     - both levels' final netlists in one file: every cell and memory of the block
     - handoff_netlist.py
     - -
     - -
     - no
   * - ``gazipur_osd.v``
     - the top's final netlist, with osd_slice as a cell
     - final stage of the top
     - -
     - -
     - no
   * - ``osd_slice.v``
     - the slice's final netlist
     - final stage of the slice
     - -
     - -
     - no
   * - ``gazipur_osd.spef``
     - extracted parasitics of the top without the slices
     - final stage of the top
     - all
     - -
     - no
   * - ``osd_slice.spef``
     - extracted parasitics of the slice, read for each instance
     - final stage of the slice
     - all
     - -
     - no
   * - ``spef_map.txt``
     - which SPEF goes with which instance path
     - handoff_netlist.py, from the top's netlist
     - -
     - -
     - no
   * - ``osd_slice.lef``
     - the slice's abstract
     - abstract of the slice's final database
     - -
     - -
     - no
   * - ``osd_slice_slow.lib``
     - the slice's timing view
     - abstract of the slice's final database, a session for each corner
     - SS
     - all
     - no
   * - ``osd_slice_typical.lib``
     - the slice's timing view
     - abstract of the slice's final database, a session for each corner
     - TT
     - all
     - no
   * - ``osd_slice_fast.lib``
     - the slice's timing view
     - abstract of the slice's final database, a session for each corner
     - FF
     - all
     - no
   * - ``osd_slice_func.sdc``
     - the slice's constraints and port budgets, as sign-off reads them
     - handoff_sdc.tcl on the slice's final database
     - -
     - func
     - no
   * - ``osd_slice_shift.sdc``
     - the slice's constraints and port budgets, as sign-off reads them
     - handoff_sdc.tcl on the slice's final database
     - -
     - shift (scan_en held at 1)
     - no
   * - ``slice_budgets.txt``
     - the slice's budgets against the flat slack of each interface, with the top's registers
     - handoff_budgets.py from the slice's SDC, the flat timing run and the top's DEF
     - SS, FF
     - func, shift
     - no
   * - ``gazipur_osd.lef``
     - the block's abstract
     - abstract of the top's final database
     - -
     - -
     - no
   * - ``gazipur_osd_slow.lib``
     - the block's timing view
     - abstract of the top's final database with the slice's view, a session for each corner
     - SS
     - all
     - no
   * - ``gazipur_osd_typical.lib``
     - the block's timing view
     - abstract of the top's final database with the slice's view, a session for each corner
     - TT
     - all
     - no
   * - ``gazipur_osd_fast.lib``
     - the block's timing view
     - abstract of the top's final database with the slice's view, a session for each corner
     - FF
     - all
     - no
   * - ``gazipur_osd_func.sdc``
     - the block's constraints and port budgets, as sign-off reads them
     - handoff_sdc.tcl on the top's final database
     - -
     - func
     - no
   * - ``gazipur_osd_shift.sdc``
     - the block's constraints and port budgets, as sign-off reads them
     - handoff_sdc.tcl on the top's final database
     - -
     - shift (scan_en held at 1)
     - no
   * - ``flat_timing.txt``
     - flat timing of both levels with extracted parasitics: slack of every run
     - check_flat_timing.py, as make flat-timing runs it
     - SS, FF
     - func, shift
     - no
   * - ``flat_timing_func_slow_summary.txt``
     - flat timing figures of one run
     - flat_timing.tcl
     - SS
     - func
     - no
   * - ``flat_timing_func_slow_setup_paths.txt``
     - the 20 worst setup paths, with the clock paths
     - flat_timing.tcl
     - SS
     - func
     - no
   * - ``flat_timing_func_slow_hold_paths.txt``
     - the 20 worst hold paths, with the clock paths
     - flat_timing.tcl
     - SS
     - func
     - no
   * - ``flat_timing_func_fast_summary.txt``
     - flat timing figures of one run
     - flat_timing.tcl
     - FF
     - func
     - no
   * - ``flat_timing_func_fast_setup_paths.txt``
     - the 20 worst setup paths, with the clock paths
     - flat_timing.tcl
     - FF
     - func
     - no
   * - ``flat_timing_func_fast_hold_paths.txt``
     - the 20 worst hold paths, with the clock paths
     - flat_timing.tcl
     - FF
     - func
     - no
   * - ``flat_timing_shift_slow_summary.txt``
     - flat timing figures of one run
     - flat_timing.tcl
     - SS
     - shift
     - no
   * - ``flat_timing_shift_slow_setup_paths.txt``
     - the 20 worst setup paths, with the clock paths
     - flat_timing.tcl
     - SS
     - shift
     - no
   * - ``flat_timing_shift_slow_hold_paths.txt``
     - the 20 worst hold paths, with the clock paths
     - flat_timing.tcl
     - SS
     - shift
     - no
   * - ``flat_timing_shift_fast_summary.txt``
     - flat timing figures of one run
     - flat_timing.tcl
     - FF
     - shift
     - no
   * - ``flat_timing_shift_fast_setup_paths.txt``
     - the 20 worst setup paths, with the clock paths
     - flat_timing.tcl
     - FF
     - shift
     - no
   * - ``flat_timing_shift_fast_hold_paths.txt``
     - the 20 worst hold paths, with the clock paths
     - flat_timing.tcl
     - FF
     - shift
     - no
   * - ``power.txt``
     - full-load and idle power of each slice, the top and the block, standard cells and memories apart
     - handoff_power.py on the final netlists and SPEFs, activity of the workload and idle runs
     - TT
     - func
     - no
   * - ``power.json``
     - the same figures, for scripts
     - handoff_power.py
     - TT
     - func
     - no
   * - ``clock_report.txt``
     - clock arrival and skew of each level and of both flat
     - make clock-report
     - SS, FF
     - func, shift
     - no
   * - ``clock_report.json``
     - the same figures, for scripts
     - make clock-report
     - SS, FF
     - func, shift
     - no
   * - ``scan_chains.txt``
     - the 16 scan chains: ports, lengths, clocks and the lockup latch
     - scan_chains.py on the final netlists
     - -
     - shift
     - no
   * - ``scan_chains.json``
     - the same, for scripts
     - scan_chains.py
     - -
     - shift
     - no

Some of these files need a word more:

* The block's GDS is the top's final GDS, into which the flow merges the
  slice's. ``scripts/handoff_gds.py`` checks that it places eight instances
  of ``osd_slice`` and that the cell tree under ``osd_slice`` equals the
  slice's own GDS shape for shape. Note that every standard cell that both
  levels use comes out of the merge with each of its shapes twice, on the
  same spot. The check counts such a pair as one shape and reports how many
  there are (25,540 in 233 cells).
* The flat netlist holds the slice's module and then the top's, as flat
  timing reads them. ``spef_map.txt`` gives the SPEF of the top and of each
  slice instance, which is read with ``read_spef -path``.
* The SDC of each level and mode is written from the level's final database
  with the mode given as sign-off gives it, each mode in a session of its
  own. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``.
* Flat timing runs the check of ``make flat-timing`` into the hand-off's own
  work folder, three sessions at once, and the hand-off fails with it. Each
  session also lists the worst setup and hold path through every port of
  every slice, which the budget table below reads.
* Power comes from the testbench runs ``workload`` (full load) and ``idle``
  on the final netlists with their SPEF, at TT, each slice with its own
  activity. The memories' power rests on their typical-only views, so their
  figures and every total that holds them are estimates.
* ``scripts/scan_chains.py`` traces the chains in the final netlists as the
  scan shift check does, and fails unless each of the 16 chains runs from
  ``scan_in[k]`` to ``scan_out[k]`` and the one lockup latch is on chain 15.

Slice budgets
~~~~~~~~~~~~~

The slice is signed off alone against one set of port budgets, the delays
outside it in ``osd_slice_func.sdc`` and ``osd_slice_shift.sdc``. Each counts
from the mean clock arrival at the slice's port registers, and every minimum
delay is 0. The spine's wire between a slice port register and the top's
register gets 60% of the period in each direction, and the scan ports get
10% in ``func`` and 30% in ``shift``.

The table gives each interface's budget and the top's registers on its worst
paths, with their distance from the slice pin, and the worst slack that the
assembled top leaves on paths through the interface in flat timing. The
distance is the Manhattan distance from the register's place to the pin's
centre, from the nearest to the farthest of the eight slices. The slack
belongs to the whole path from one register to the other, so it is what is
left after both the top's part and the slice's part. Setup and hold are the
worst over SS and FF and all eight slices. ``scripts/handoff_budgets.py``
prints the table into ``build/handoff_work/budgets``, and the hand-off's
``slice_budgets.txt`` also names the worst path of each interface, mode and
check.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Budget func, shift (ps)
     - Top's registers
     - Distance (um)
     - Flat slack func, setup and hold (ps)
     - Flat slack shift, setup and hold (ps)
   * - segment input, in
     - ``seg_valid``, ``seg_data``, ``seg_last``, ``seg_box``
     - 533.3, 6000.0
     - ``u_seg_relay``
     - 63 to 259
     - 98.4, 79.3
     - 8936.3, 79.3
   * - segment input, out
     - ``seg_ready``
     - 533.3, 6000.0
     - ``u_intake``
     - 37 to 383
     - 193.6, 55.7
     - 9031.5, 55.7
   * - lane writes, in
     - ``wr_ready``
     - 533.3, 6000.0
     - ``u_xbar``
     - 26 to 273
     - 197.6, 76.2
     - 9035.5, 76.2
   * - lane writes, out
     - ``wr_valid``, ``wr_addr``, ``wr_data``
     - 533.3, 6000.0
     - ``u_xbar``, ``u_xbar.u_clock_gate``
     - 13 to 303
     - 74.5, 23.7
     - 8912.4, 23.7
   * - bank writes, in
     - ``bank_wr_valid``, ``bank_wr_addr``, ``bank_wr_data``
     - 533.3, 6000.0
     - ``u_xbar``
     - 6 to 324
     - 81.3, 63.1
     - 8919.2, 63.1
   * - bank writes, out
     - ``bank_wr_ready``
     - 533.3, 6000.0
     - ``u_xbar``
     - 52 to 315
     - 117.9, 40.8
     - 8955.8, 40.8
   * - reads, in
     - ``bank_rd_valid``, ``bank_rd_addr``
     - 533.3, 6000.0
     - ``u_compositor.u_read_net``
     - 9 to 322
     - 138.0, 54.3
     - 8975.9, 54.3
   * - reads, out
     - ``rd_valid``, ``rd_data``
     - 533.3, 6000.0
     - ``u_compositor.u_read_net``
     - 12 to 304
     - 81.1, 47.4
     - 8919.0, 47.4
   * - lane status, out
     - ``lane_busy``, ``lane_overflow``
     - 533.3, 6000.0
     - ``u_intake``, ``u_regs``
     - 38 to 380
     - 131.6, 51.3
     - 8969.5, 51.3
   * - reset, in
     - ``rst_n``
     - 533.3, 6000.0
     - ``u_reset_ctrl``
     - 2 to 59
     - 504.2, 44.5
     - 9342.1, 44.5
   * - scan, in
     - ``scan_en``, ``scan_in``
     - 88.9, 3000.0
     - ``port scan_in``
     - 65 to 443
     - 129.9, 22.3
     - 4056.7, 22.3
   * - scan, out
     - ``scan_out``
     - 88.9, 3000.0
     - ``u_compositor.u_blend``, ``u_compositor.u_blend.g_pixel[1].g_channel[2].u_channel``, ``u_compositor.u_blend.g_pixel[2].g_channel[1].u_channel`` and 7 more
     - 3 to 163
     - 436.4, 33.8
     - 9274.3, 33.8

These figures come from the hand-off of the layouts that commit ``6a7f096``
builds (run record *Hand-off views*). ``scan_en`` is held constant in both
modes, so no path through it is timed. A slice's scan outputs continue their
chains in the top's flops, so their registers are whichever flops the
chains reach next, most of them in the compositor.


Reading the views
-----------------

The views are described in `Hand-off views`_, and the hand-off's list of
files, its checksums and the slice's budgets follow that section. This is how
we expect them to be used.

* Place the block by its LEF. The pins and the M9 supply straps are in the
  LEF as the tables of section `Pins`_ show, and the obstructions cover the
  whole die on every layer.
* Time the chip against the block's Liberty views at SS, FF and TT, with the
  constraints of the mode (``func`` or ``shift``). The views were written
  without port drivers, so the chip's own drivers and loads count once. A
  clock pin's arcs carry the block's insertion delay (section `Clocks`_).
* For flat timing of the chip, read the top's netlist and the slice's, which
  the top instances eight times, with the top's SPEF and the slice's SPEF read
  for each instance (``read_spef -path``). One set of extraction rules serves
  every corner. Our sign-off took every path through a memory with a 10%
  derate, because the memories have a typical view only, and the chip's
  flat timing should do the same.
* The memories are the kit's models of register files and SRAMs
  (``fakeram_256x64``, ``fakeregfile_64x64``, ``fakeregfile_128x64``). Every
  timing figure through them, the power and the drop are estimates, and
  memories of a real library need a new timing, power and drop analysis of
  both levels.


Firmware rules
--------------

* Within a label, send segments sorted by start scanline. A beat that goes
  back is dropped and flagged.
* Flatten outlines without overlapping contours, with holes winding against
  their outer contour. Coverage is ``min(|winding|, 1)``, so overlaps are
  drawn as fully covered.
* Keep at most eight labels open at once. A ninth is dropped.
* Keep at most 128 edges live on any line of a label. Further segments on that
  line are dropped.
* Render a label before enabling its box. The overlay is random at power-up
  and keeps its contents through a core reset.
* Send again every label that a core reset interrupted.
* Box register writes show from the next frame. Writes to several registers of
  one box may straddle a frame start.
* Poll STATUS for all zero to know that every label has left the lanes; its
  last words reach their banks within a few tens of clocks. Read ERROR for
  dropped beats, segments and labels.


Limits of use
-------------

The block meets its specification with the following limits, which the chip
team must keep or accept:

* ``pclk`` must not be faster than 10 ns, and ``clk`` must run at least twice
  as fast as ``pclk`` (section `Clocks`_). Release 1.0's upper limit of 20 ns
  (finding C-2 of the *Design review*) is gone in release 1.1.
* Eight labels that each start 38 segments on the same line, in the same
  clocks, miss the line bound at any depth of the lane's buffer (finding C-3).
  They need 304 beats of the one-beat-a-clock stream within about 38 clocks,
  and each label takes up to about 270 clocks longer (304 beats at one a
  clock where 38 clocks were due). No beat is lost, and the stream stalls
  behind the beats that wait. The workload of eight text labels, with up to
  38 new segments on one line, met the bound at 100.00% in the bench of the
  top's whole sign-off run at ``2d33c73``.
* The static drop was analysed for the assumed bumps only (section
  `Supplies`_). A coarser bump pitch, a smaller pad or a package that does
  not hold the bumps at the supply needs a new drop analysis of the top. How
  a slice's current spreads over its M6 pins was not modelled.
* Every timing figure through a memory, the power and the drop rest on the
  kit's memory models with their estimated power and typical timing view
  (section `Reading the views`_).
* Firmware must keep the rules of section `Firmware rules`_. Streams that
  break them are handled as *gazipur-osd interface* states and never stop
  the stream for good, but the labels they carry can come out wrong.
* Release 1.0 comes with no test patterns and no fault coverage figure, and
  the block has no memory built-in self-test (section `Scan and test`_).
