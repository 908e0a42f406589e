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
bridge end with PSLVERR every access that saw the level (``cut``).

Release 1.0 also took beats at the input ports for three ``clk`` edges after
``rst_n`` fell and then lost them, because ``seg_tready`` and ``vin_ready``
only fell through their units' own resets, which come from registers two
edges behind the reset synchronizer. A short pulse on ``rst_n`` could so lose
the first beat of a label that was offered after it, and the rest of the
label was then dropped as stray beats. Release 1.1 ANDs both readies, and
each unit's acceptance, with a port enable of the reset control
(``ports_open``, the synchronizer's output and not ``core_reset``), which falls
through the synchronizer's asynchronous clear as soon as ``rst_n`` falls and
rises with the end of the stretch. The top testbench's ``reset_ports`` run
shows the fault on the RTL without this part (``seg beat taken at clock edge 1
after rst_n fell``) and passes with it (``runs/release-1.1.rst``).

Both changes as a netlist edit, ``eco/release-1.1/eco.tcl``, ran on release
1.0's final top database (``make final-top``). The C-2 part has been in it
since ``ab1d162``; the port part was added at the commit that adds this
paragraph, and the figures below are of the layout with both.

Base
----

``make base-top`` rebuilds release 1.0's top from the frozen sources and
checks its GDS, DEF and netlist against release 1.0's SHA-256 digests
(``flow/gazipur_osd/release_1_0.sha256``: GDS ``6a11e379...``, the
hand-off's digest of ``gazipur_osd.gds``). On each new machine with an empty
build folder, ``make final-views equiv-final-slice handoff`` passed that check,
so the ECO started from release 1.0's layout byte for byte. The slice's GDS
came out as release 1.0's (md5 ``1412287e...``) each time. The ECO gives the
same 1.1 top GDS from the same base: md5 ``88849806...`` with the C-2 part
alone, in two builds, and ``7af7cfff...`` with the port part added.

Changes
-------

The counts come from ``scripts/def_compare.py`` on the two final DEFs
(``runs/eco-1.1-def-changes.txt``) and from the ECO's own list.

=================================  =====  =========================================
change                             count  what
=================================  =====  =========================================
cells added                        26     six ``SDFHx1`` scan flops (flag, pend,
                                          two copy stages, echo, cut), 16 gates of
                                          the C-2 part, and for the ports two NOR3
                                          gates and the enable's two drivers
                                          (``u_eco_sync_n``, ``u_eco_core_reset``)
cells removed                      3      ``_087862_``, the inverter in front of the
                                          level synchronizer's second stage, and
                                          ``_061663_`` and ``_053226_``, the
                                          inverters after the two ready flops
pins moved to new nets             9      the level synchronizer's two D pins, the
                                          D pin of ``u_regs.armed``, three bridge
                                          gates that read the level, two scan
                                          links, and the video input's accept gate
                                          (``_054262_``), which now reads the
                                          gated ready
nets added                         24
nets with other pins               19     the above, the two ready nets, the
                                          enable's terms, and the two clock leaves
                                          and two scan enable nets that took the
                                          flops
existing nets routed again         20     the 19, and one neighbour the router
                                          moved (``net13904``)
cells moved                        0      every placed cell was held fixed while the
                                          new ones were placed
fillers added, removed, resized    68/82  laid again in the gaps, 15 of them another
                                   /15    size
=================================  =====  =========================================

The core registers sit on ``clknet_leaf_9_clk_core`` beside
``u_reset_ctrl.core_reset``, the APB registers on ``clknet_leaf_3_pclk``
beside the level synchronizer. Each is stitched into the chain that already
ran there: ``core_reset -> apb_reset_flag -> apb_reset_pend ->
u_apb_reset_seen.stage1 -> stage2 -> stretch_count[3]`` (chain 6, now
4,566 flops) and ``u_core_reset_level.stage2 -> cut -> apb_reset_echo ->
u_apb_bridge.wdata[5]`` (chain 15, its APB segment, now 4,564 flops). The 16
chains hold 73,009 flops, six more than release 1.0's 73,003, and no new
flop is left off a chain (``scan_chains.txt`` of ``make handoff``). The port
part adds no register. Net ``_052876_`` (the removed inverter's output) is
left in the database with no pin and no wire.

Each ready port keeps one gate after its flop: a NOR3 of the flop's QN, the
synchronizer's QN and ``core_reset`` replaces the inverter that was there.
The enable's terms come from a buffer and an inverter of their own beside the
reset control. A first version loaded the existing ``_051561_`` (the AND of
the two terms, which release 1.0 forms for the stretch counter) and then the
existing inverter of ``core_reset``. Over 35 to 75 um their slew made
``seg_tready`` the worst path, and the ECO stage reported a setup slack of
-76 ps and then -104 ps at SS.

Timing
------

``make eco-timing`` (extracted wires, both final databases):

==============================================  ==============  ==============
path                                            1.0             1.1
==============================================  ==============  ==============
whole top, setup at SS / hold at FF             +28.1 / +10.1   +25.9 / +10.1
APB domain, hold at FF (``apb_pwdata[20]``)     +11.7 ps        +11.3 ps
APB domain, hold at SS                          +40.5 ps        +40.5 ps
core to APB, setup (bound 888.8 ps)             +666.8 ps       +666.8 ps
APB to core, setup (bound 888.8 ps)             +558.9 ps       +558.9 ps
flag or core reset into the level synchronizer  +746.0 ps       +687.6 ps
echo into the core's copy synchronizer          none            +770.8 ps
``u_regs.armed`` setup / hold                   +401.0 / +39.2  +371.9 / +52.1
new core registers, worst setup / hold          none            +598.5 / +23.5
new APB registers, worst setup / hold           none            +9,450 / +27.3
``seg_tready`` setup at SS / hold at FF         +133.1 / +69.1  +25.9 / +70.3
``vin_ready`` setup at SS / hold at FF          +258.5 / +66.2  +142.3 / +72.7
==============================================  ==============  ==============

In 1.1 the ports' setup paths start at ``core_reset`` and pass the enable's
inverter and the NOR3; ``seg_tready`` is the top's worst setup path in this
report. With arcs through clear pins enabled, which the timer otherwise
leaves out, the same report times ``rst_n`` through the synchronizer's clear
to the ports: 361.2 ps to ``seg_tready`` and 377.2 ps to ``vin_ready`` at SS.
Release 1.0 has no such path. The constraints bound ``rst_n`` to the
synchronizer's clear pins (350.2 ps of slack at SS) as before, and time the
rest from the synchronizer's clock like any path to these ports.

The crossings have no hold check (set_false_path -hold between the clocks).

Views and layout
----------------

``make eco-compare`` writes release 1.0's top views from its final database
the way ``make abstract-top`` writes those of 1.1, and compares them
(``runs/eco-1.1-views.txt``). The LEF of 1.1 is byte for byte release 1.0's
(md5 ``33d16eb6...``), so no pin has moved. The Liberty views have the same
465 pins and 906 arcs at every corner. 95 to 97 pin capacitances differ, by
0.42 fF on ``seg_tdest[3]`` and 0.06 fF or less on the others. The arcs whose
tables change by more than 2 ps are these (largest change of an entry):

==================================================  ========  ========  ========
arc                                                 SS (ps)   FF (ps)   TT (ps)
==================================================  ========  ========  ========
``clk`` to ``vin_ready``                            17.0      67.2      83.7
``clk`` to ``seg_tready``                           7.9       57.4      75.8
``pclk`` to ``apb_pready``                          9.1       4.1       25.4
``pclk`` minimum period                             4.1       11.1      11.9
``pclk`` to ``apb_prdata[19]``, one entry           37.7      below 2   below 2
==================================================  ========  ========  ========

The readies' clock-to-output arcs now start at ``core_reset`` and pass the
enable's inverter and a NOR3 instead of an inverter after the ready flop, so
they grow, most at the fast corners, where the new gates weigh more against
the clock tree's delay. The APB changes come from the C-2 part: the APB
clock tree took two flops on ``clknet_leaf_3_pclk``, and the spine around
the ECO was routed and extracted again. At SS release 1.0's table of
``apb_prdata[19]`` steps by 37.7 ps at one load and 1.1's does not, and
``apb_prdata[21]``'s table has another size. Where each table entry comes
from was not traced. The constraints have not changed.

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
1.1 md5 ``7af7cfff...``) finds 29 windows of 10 um that differ, all in
columns 19 to 25 and rows 0 to 10 of the spine's southern end
(``runs/eco-1.1-xor-windows.txt``, 27 s at four threads). The C-2 part alone
changed 16 of them. ``make eco-compare`` fails if any other window differs
(``eco/release-1.1/xor-windows.txt``). The script was seen to fail on a copy
of the 1.0 GDS with one wire moved (``runs/gds-xor.rst``).

Equivalence
-----------

Sign-off's ``equiv`` (final netlist against the synthesis of the 1.1 RTL,
the slices as macros) and ``rtl`` (final netlist against the 1.1 RTL)
passed on the layout with both parts (``signoff run
signoff/gazipur_osd_1_1.toml --only lock,design,equiv,rtl``, 93 s for
``rtl``), and again in the top's record run (``runs/release-1.1.rst``).
``frozen`` there finds placement, clock tree, ports and pins as release
1.0's but for the listed registers and the three removed inverters.

As a control, ``make equiv-top-control`` runs the project's own proof
(``tools/equiv.py``, the slices as boxes, both clocks, both resets) of
release 1.0's final netlist against the 1.1 RTL. It must end in a found
difference, and a crash or an undecided search fails it. With both parts it
found one at ``apb_pready``, the C-2 part's first output. No control was run
that leaves out the C-2 part alone, so the port part's own difference was
not shown by a proof; the ``reset_ports`` run shows it in simulation. The
same proof of the 1.1 netlist against the 1.1 RTL (``make equiv-top``) did
not decide: with the C-2 part it used up its 900 s budget (reset held 4
cycles) and, tried by hand, 1,500 s with the reset held 48 cycles, past the
core reset's stretch; with both parts it stopped at 663 s when its search
for a relation between the registers used up its share (exit 2). The tool
named ``scan_lockup_0`` as a register without a partner and said that
registers which no reset sets may keep it from a proof. So the project's own
positive proof is open, and the equivalence of 1.1 rests on sign-off's
checks.

Not done
--------

* The empty net ``_052876_`` (the removed inverter's output) is not swept
  from the database.
* The project's own positive equivalence proof of the 1.1 netlist did not
  decide (above).
* Where each changed entry of the Liberty tables comes from was not
  traced.
