osd_slice: routed slice and its sign-off
=========================================

The slice now goes from placement to a routed, filled database and a GDS in
three stages (``make cts-slice``, ``route-slice``, ``final-slice``), each
with a report at SS and FF under ``build/osd_slice/reports``. At 6 threads
the three take two to four minutes together, reports included. The GDS
holds the standard cells and the wiring. The twelve memory cells stay
empty, since the PDK ships no layout for them.

Sign-off was run on the final DEF and GDS with the slice's configuration,
through a scratch copy whose ``[files]`` name the routed views::

  signoff run build/signoff/osd_slice_routed.toml \
    --only slack,electrical,clocks,placement,routing --out build/signoff/slice_routed -j 6

==================================== ========================================
File                                 Path
==================================== ========================================
synthesized netlist (``synth``)      ``build/osd_slice/synth/osd_slice.v``
routed layout (``def``)              ``build/osd_slice/orfs/results/asap7/osd_slice/base/6_final.def``
layout (``gds``)                     ``build/osd_slice/orfs/results/asap7/osd_slice/base/6_final.gds``
==================================== ========================================

All five groups passed on the layout with the banks 96 nm apart and again
with the strongest leaf buffers for the memories::

  PASS  placement    4 of 4 items passed, 14 s
  PASS  electrical   13 of 13 items passed, 289 s
  PASS  slack        36 of 36 items passed, 290 s
  PASS  routing      6 of 6 items passed, 416 s
  PASS  clocks       10 of 10 items passed, 1634 s
  figures: die_area_um2=21768 core_area_um2=21117 cell_area_um2=5497.6 wire_length_um=2.9286e+05
    period_ns=0.8888 setup_slack_ns=0.034047 hold_slack_ns=0.008661

Scan outputs
------------

The RTL then gated the slice's port registers (five more clock gates beside
the clock pin). The slice routed clean again, but one electrical item
failed::

  FAIL  electrical   12 of 13 items passed, 252 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]

The scan stitch connects each ``scan_out`` port to the QN of the chain's
last flop, and that QN also drives the flop's functional loads. Neither
port had a buffer of its own after placement. The earlier layouts passed
this item, so a later repair must have put buffers there, which we did not
trace. This time ``scan_out[1]`` stayed on the shared net. ``clock_tree.tcl`` now puts a buffer
(the kind the flow uses for the other output ports, BUFx2) in front of
every output port whose net feeds logic, before the tree is built. Both
scan outputs got one.

With them, all five groups passed on the final layout::

  PASS  placement    4 of 4 items passed, 17 s
  PASS  electrical   13 of 13 items passed, 259 s
  PASS  slack        36 of 36 items passed, 260 s
  PASS  routing      6 of 6 items passed, 386 s
  PASS  clocks       10 of 10 items passed, 1455 s
  figures: die_area_um2=21768 core_area_um2=21117 cell_area_um2=5469.7 wire_length_um=2.9536e+05
    period_ns=0.8888 setup_slack_ns=0.015394 hold_slack_ns=0.008202

The worst setup path at SS runs through an accumulator's read and write
(``u_lane.u_accum_rf_a.u_macro``), on the typical memory view.

================================ ============ ============ ============ ============
Figure                           Banks apart  Memory       Final        Final, flow
                                              buffers                   report
================================ ============ ============ ============ ============
setup slack at SS (ps)           18.3         34.0         15.4         12.4
hold slack at FF (ps)            7.7          8.7          8.2          8.6
hold slack at SS (ps)            8.4          13.8         9.0          5.0
clock latency at SS (ps)         314.3        327.6        302.4        303.2
clock skew (ps)                  30.5         25.4         23.4         23.3
port skew (ps)                   14.6         16.0         11.4
clock slew at TT (ps)            38.9         32.5         32.8
placed cells                     36,101       35,998       36,080       36,080
wire length (um)                 292,269      292,856      295,361
router markers                   0            0            0            0
================================ ============ ============ ============ ============

The first three columns are sign-off's figures. The flow's own report
extracts the wires with the same rules and times SS and FF in one session.
On the layout with the memory buffers its hold slack at FF (9.0 ps) came
within 0.3 ps of sign-off's, its setup slack (25.8 ps) 8 ps below. Its
skew is the spread of the registers' mean arrivals, while sign-off's counts
early against late between registers that share a path.

The final netlist was also proved equal to the RTL (``make
equiv-final-slice``), with ``scan_en`` held at 0 and the memories compared
at their pins, which covers the tree, the memory clock buffers, the hold
buffers and the cones that timing repair rebuilt.

Three more runs on the layout with the memory buffers took the
constraints, the grid, the memories' views, the antenna rules, the flow's
DRC deck and the trace of the GDS::

  PASS  exceptions   3 of 3 items passed, 1617 s
  PASS  constrained  19 of 19 items passed, 1617 s
  PASS  sdc          20 of 20 items passed, 1618 s

  N/A   antenna      the kit has no antenna rules
  PASS  grid         7 of 7 items passed, 32 s
  PASS  macros       15 of 15 items passed, 60 s
  PASS  drc          3 of 3 items passed, 409 s
        note: the deck ran on 46 of the die's 228 windows; --seed draws others
  PASS  lvs          7 of 7 items passed, 73 s

Not checked
-----------

The power and drop checks and the function and logic groups of a full
sign-off were not run on the routed slice, and the deck saw a fifth of the
die. The flow's own drop
analysis at SS reads 14.3 mV at worst on VDD, 2.3% of 0.63 V, against the
slice's limit of 1%. Its currents and feed points are not sign-off's, so
the figure only shows that the drop needs a look. The memory paths are
timed on the typical views with twice the derate, as sign-off notes.
