gazipur-osd integration notes
=============================

gazipur-osd is delivered as one hard block, ``gazipur_osd``, with its eight
slices already placed inside it. It needs two clocks, two resets and a supply
fed from the SoC's bumps, and it talks to its neighbours over the video
ports, a segment stream from the DMA and an APB port. This page lists what
the chip team provides and receives. Ports and registers are specified in
``doc/interface.rst`` and the design in ``doc/spec.rst``. Figures here are
the specification's, and measured ones are in ``runs/``.


Clocks and resets
-----------------

===========  ============================================================================
Input        Requirement
===========  ============================================================================
``clk``      1.125 GHz (888.8 ps) in functional mode, 100 MHz in scan shift
``pclk``     100 MHz (10 ns), asynchronous to ``clk`` in functional mode. In scan shift
             it comes from the same tester clock as ``clk``, in phase. Its period must
             not exceed 20 ns, so that the bridge sees the shortest core reset
             (36.4 ns) before the core takes another write
``rst_n``    active low, any length, may be asserted asynchronously. ``clk`` must run
             while it is asserted for the ports to go quiet, and from its release on
``presetn``  active low, any length, may be asserted asynchronously. ``pclk`` must run
             while it is asserted for the APB outputs to settle
===========  ============================================================================

The two resets may be asserted and released in any order. The block
stretches the core reset to at least 41 clocks internally (36.4 ns), so a glitch on ``rst_n`` is
a full reset of the core. After ``rst_n`` is released, the core leaves reset
43 clocks later and each lane then spends 128 clocks clearing its
accumulators. A label sent meanwhile waits, so firmware needs no delay. APB
accesses during a core reset complete with PSLVERR and have no effect.


Port timing
-----------

Each budget is the share of the clock period used outside the block, in both
directions: the input delay that the block accepts and the output delay that
it meets. Budgets count from the mean clock arrival at the block's port
registers. Minimum delays are 0, so the outside must hold data at least until
the clock edge. Every input is taken as driven by ``BUFx4_ASAP7_75t_R``, and
the output loads are those of ``doc/spec.rst`` (section *Port drivers, loads
and scan budgets*).

=================  ======  ==========  ===========  =========================================
Interface          Edge    Clock       Budget       Reason
=================  ======  ==========  ===========  =========================================
video in           south   ``clk``     356 ps       the video source abuts the block
video out          north   ``clk``     444 ps       the receiver is across a channel
segment stream     south   ``clk``     489 ps       the DMA is far
APB                south   ``pclk``    5 ns         half the period of a 100 MHz bus
scan, shift mode   south   both        5 ns         tester paths through the SoC
scan, func mode    south   both        10%          the scan ports stand still
=================  ======  ==========  ===========  =========================================


Port locations
--------------

The die is 447.552 x 501.12 um (224,277 um2 in the layouts of ``e40ec66``),
with a spine of 67.4 um running north to south down its middle. Its width
follows the synthesized slice. The outline has been frozen since the RTL
freeze, and the locked sign-off limits hold it as a goal of at most
224,300 um2. All 331 ports of video
in, the segment stream, APB, clocks, resets and scan are on the south edge,
centred on the spine, and the 124 ports of video out are on the north edge
within the spine. Pins are on M5 and M7. The LEF gives their exact places.


Power
-----

The block has one supply, VDD and VSS, at 0.7 V typical and 0.63 V at the
slow corner. Its grid ends in an M8 and M9 mesh at the top, and the supply
pins are the M9 straps, where the SoC's bumps land. The block uses every
routing layer up to M9, so chip routing must go around it.

The static IR-drop limit of 3% per rail is split between the levels: 2.0% on
the top's grid and 1.0% within each slice, measured from the M9 pins. We
assume a bump of each rail every 50 um over the block, each on a 16 um pad.
The SoC's own drop to the bumps comes on top of the block's 3% and is the
chip team's to budget. A coarser bump pitch needs a new drop analysis of the
top. With those bumps, the sign-off run of the final layout read 1.52% on
VDD and 1.19% on VSS at the top, worst at the slices, and 0.57% within a
slice, at 331.4 mW for the block at TT on the workload
(``runs/top-mesh-over-slices.rst``).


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
