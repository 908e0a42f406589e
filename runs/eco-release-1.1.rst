Release 1.1 ECO on the routed top
=================================

Release 1.0 needed ``pclk`` of 20 ns or less (finding C-2 of the *Design
review*). Its core reset reached the APB domain through a plain two-flop
level synchronizer, so a slow ``pclk`` could see the shortest core reset (41
core clocks, 36.4 ns) late or not at all. The bridge then ended a write with
PSLVERR after the core had taken it, ended an access that began inside the
reset with OKAY after it, or waited for an acknowledge that never came. The
bridge's limits test (``+test=limits`` of ``tb/unit/osd_apb_tb.sv`` in the
patched copy) shows all three on release 1.0's RTL, at every ``pclk`` period
from 10 to 1,000 ns.

The fix, in ``eco/release-1.1/rtl.patch``, holds the reset level for the APB
side until its copy returns (``apb_reset_flag`` and ``apb_reset_pend``), sends
the copy back a ``pclk`` edge behind the bridge's own register
(``apb_reset_echo``, two flops into ``clk``), keeps the register file from
taking requests meanwhile (``bridge_hold`` clears ``armed``), and has the
bridge end with PSLVERR every access that saw the level (``cut``). The same
change as a netlist edit, ``eco/release-1.1/eco.tcl``, ran on release 1.0's
final top database (``make final-top``, commit ``ab1d162`` and later; the
layout has not changed since).

Base
----

``make base-top`` rebuilds release 1.0's top from the frozen sources and
checks its GDS, DEF and netlist against release 1.0's SHA-256 digests
(``flow/gazipur_osd/release_1_0.sha256``: GDS ``6a11e379...``, the
hand-off's digest of ``gazipur_osd.gds``). On a new machine with an empty
build folder, ``make final-views equiv-final-slice handoff`` at ``5c1daf1``
passed that check, so the ECO started from release 1.0's layout byte for
byte, and it gave the same 1.1 top GDS (md5 ``88849806...``) as the first
ECO run of the previous build. The slice's GDS came out as release 1.0's
(md5 ``1412287e...``). Twice before, after a change to the tools' make
include, the slice and the top were built again from synthesis on, with the
same result.

Changes
-------

The counts come from ``scripts/def_compare.py`` on the two final DEFs
(``runs/eco-1.1-def-changes.txt``) and from the ECO's own list.

=================================  =====  =========================================
change                             count  what
=================================  =====  =========================================
cells added                        22     six ``SDFHx1`` scan flops (flag, pend,
                                          two copy stages, echo, cut) and 16 gates
cells removed                      1      ``_087862_``, the inverter in front of the
                                          level synchronizer's second stage
pins moved to new nets             8      the level synchronizer's two D pins, the
                                          D pin of ``u_regs.armed``, three bridge
                                          gates that read the level, two scan links
nets added                         22
nets with other pins               13     the above, and the two clock leaves and
                                          two scan enable nets that took the flops
existing nets routed again         15     the 13, and two neighbours the router moved
                                          (``_009275_``, ``_015787_``)
cells moved                        0      every placed cell was held fixed while the
                                          new ones were placed
fillers added, removed             46/56  laid again in the gaps, 13 of them another
                                          size
=================================  =====  =========================================

The core registers sit on ``clknet_leaf_9_clk_core`` beside
``u_reset_ctrl.core_reset``, the APB registers on ``clknet_leaf_3_pclk``
beside the level synchronizer. Each is stitched into the chain that already
ran there: ``core_reset -> apb_reset_flag -> apb_reset_pend ->
u_apb_reset_seen.stage1 -> stage2 -> stretch_count[3]`` (chain 6, now
4,566 flops) and ``u_core_reset_level.stage2 -> cut -> apb_reset_echo ->
u_apb_bridge.wdata[5]`` (chain 15, its APB segment, now 4,564 flops). The 16
chains hold 73,009 flops, six more than release 1.0's 73,003, and no new
flop is left off a chain (``scan_chains.txt`` of ``make handoff``). Net
``_052876_`` (the removed inverter's output) is left in the database with no
pin and no wire.

Timing
------

``make eco-timing`` (extracted wires, both final databases):

==============================================  ==============  ==============
path                                            1.0             1.1
==============================================  ==============  ==============
whole top, setup at SS / hold at FF             +28.1 / +10.1   +28.0 / +10.1
APB domain, hold at FF (``apb_pwdata[20]``)     +11.7 ps        +11.3 ps
APB domain, hold at SS                          +40.5 ps        +40.5 ps
core to APB, setup (bound 888.8 ps)             +666.8 ps       +666.8 ps
APB to core, setup (bound 888.8 ps)             +558.9 ps       +558.9 ps
flag or core reset into the level synchronizer  +746.0 ps       +700.0 ps
echo into the core's copy synchronizer          none            +773.9 ps
``u_regs.armed`` setup / hold                   +401.0 / +39.2  +372.0 / +52.1
new core registers, worst setup / hold          none            +613.3 / +23.7
new APB registers, worst setup / hold           none            +9,450 / +27.2
==============================================  ==============  ==============

The crossings have no hold check (set_false_path -hold between the clocks).

Views and layout
----------------

``make eco-compare`` writes release 1.0's top views from its final database
the way ``make abstract-top`` writes those of 1.1, and compares them
(``runs/eco-1.1-views.txt``). The LEF of 1.1 is byte for byte release 1.0's
(md5 ``33d16eb6...``), so no pin has moved. The Liberty views have the same
465 pins and 731 arcs at every corner. 94 to 96 pin capacitances differ,
by 0.42 fF on ``seg_tdest[3]`` and 0.06 fF or less on the others (the APB
pins 0.015 fF or less). Of the arcs' tables, 4 change by more than 2 ps at
SS and 3 at FF and TT. These are ``apb_pready``'s clock-to-output arcs (up to
9.1 ps at SS and 4.1 ps at FF), ``pclk``'s minimum period (3.9 ps at SS, 11 ps
at FF), and at SS one entry of ``apb_prdata[19]``'s table, where release
1.0's table steps by 37.7 ps at one load and 1.1's does not;
``apb_prdata[21]``'s table at SS has another size. The APB clock tree took
two flops on ``clknet_leaf_3_pclk``, and the spine around the ECO was routed
and extracted again, which is where we expect these from. Where each table
entry comes from was not traced. The constraints have not changed.

The slice's GDS (md5 ``1412287e...``) is release 1.0's. The slice's views are
unchanged by construction: since ``v1.0``, ``flow/``, ``constraints/`` and
``rtl/`` only gained two files that the slice's stages do not read
(``flow/report_apb.tcl``, ``flow/gazipur_osd/release_1_0.sha256``), and the
tools' make include only gained the top's ECO script and arguments of the
equivalence proof. A build of ``v1.0``'s slice (``make abstract-slice`` in a
worktree at ``v1.0`` with a build folder of its own, 5 minutes at four
threads) gave the same files, by md5:

=========================  ====================================
slice file                 md5, ``v1.0`` and 1.1 build alike
=========================  ====================================
``6_final.gds``            ``1412287ed5b7d38afb1d59bd788f1bbf``
``osd_slice.lef``          ``4501ec0e48cfcd9e4d8d3689fb13cb88``
``osd_slice_slow.lib``     ``55296a84771f6e6a28364550b1e6f349``
``osd_slice_fast.lib``     ``4d0d88c9bcbeecf70cc2fa9402c6269d``
``osd_slice_typical.lib``  ``57c73774a070618c66af23e1c0f37bb5``
=========================  ====================================


``scripts/gds_xor.py`` on the two top GDS files (1.0 md5 ``43c38867...``,
1.1 md5 ``88849806...``) finds 16 windows of 10 um that differ, all in
columns 19 to 24 and rows 0 to 9 of the spine (``runs/eco-1.1-xor-windows.txt``,
118 s at four threads). ``make eco-compare`` fails if any other window
differs (``eco/release-1.1/xor-windows.txt``). The script was seen to fail
on a copy of the 1.0 GDS with one wire moved (``runs/gds-xor.rst``).

Equivalence
-----------

Sign-off's ``equiv`` (final netlist against the synthesis of the 1.1 RTL,
the slices as macros) and ``rtl`` (final netlist against the 1.1 RTL)
passed in the top's record run (``runs/release-1.1.rst``), and ``frozen``
found placement, clock tree, ports and pins as release 1.0's but for the
listed registers and the removed inverter.

As a control, ``make equiv-top-control`` runs the project's own proof
(``tools/equiv.py``, the slices as boxes, both clocks, both resets) of
release 1.0's final netlist against the 1.1 RTL. It must end in a found
difference, and a crash or an undecided search fails it. In this build it
found one in 66 s: the designs differ at ``apb_pready``. The same proof of
the 1.1 netlist against the 1.1 RTL (``make equiv-top``) did not decide: it
used up its 900 s budget (reset held 4 cycles) and, tried by hand, 1,500 s
with the reset held 48 cycles, past the core reset's stretch. The tool named
``scan_lockup_0`` as a register without a partner and said that registers
which no reset sets may keep it from a proof. So the project's own positive
proof is open, and the equivalence of 1.1 rests on sign-off's checks.

Not done
--------

* The empty net ``_052876_`` (the removed inverter's output) is not swept
  from the database.
* The project's own positive equivalence proof of the 1.1 netlist did not
  decide (above).
* Where each changed entry of the Liberty tables comes from was not
  traced.
