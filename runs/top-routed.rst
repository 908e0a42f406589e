gazipur_osd: clock tree, routing, ECO and GDS
=============================================

The top went from placement to a routed, filled and merged GDS in four runs
at 6 to 8 threads, each judged at the stage where it went wrong. From
synthesis to the clock tree took about 5 minutes, global routing 3,
detailed routing 5 to 14 and the final stage with the GDS merge 3. The slices are the routed
slice's views (``runs/slice-signoff-pass.rst``).

Root clock gate
---------------

After the first clock tree, setup missed by 97 ps at SS at the enable of the
compositor's main clock gate, which came straight from ``vin_valid``::

  u_compositor.u_gate_main.u_icg/ENA (ICGx1_ASAP7_75t_R)  1014.6 1111.6  -97.0 (VIOLATED)

That gate stands at the root of a subtree about 340 ps deep, so its clock pin
sees the edge 340 ps before the registers, and the port's budget of 356 ps
outside left it too little even with no logic at all. The gate now opens a
clock after anything in the compositor is busy, from a flop, and the input
buffer runs on the free clock (``a4436c0``). The same run showed -309.7 ps
from ``scan_en`` to the APB registers, which was the clock-to-clock bound
overriding the flow's own multicycle for scan_en; the flow now bounds that
path at four periods too.

Seg relay region and channels
-----------------------------

The second run closed setup after the tree (+3.8 ps SS, hold +9.9 ps FF),
but global routing left 485 gcell edges over capacity after the repairs,
and detailed routing stopped with 688 violations, all within 10 um of the
spine's edges at the die's centre height. The placer had kept every other
cell out of the 40 um band of the seg relay region, which holds 79 cells,
and packed the spine below it to 72 to 79% (8,000 hold buffers among them);
more cells sat in the channels beside the slices, at the mouths of their pin
rows. The region is now 6 um tall and soft blockages keep global placement
out of the channels.

==============================  ===============  ===============
Figure                          40 um region     6 um region
==============================  ===============  ===============
GRT edges over capacity         485              33
detailed route violations       688, unrouted    0
setup / hold after routing      not reached      +45.5 / +2.8 ps
==============================  ===============  ===============

A hold margin of 5 ps in place of 10 left the hold buffers about where they
were (14,141 against 14,291 after the tree), so they are there for real
misses, mostly scan inputs stitched across clock leaves.

Scan ports and shift
--------------------

The first sign-off run of the routed top (all checks but drc) failed slack
and crossings, and the first flat timing run failed the same paths:

========================================  ========  ================================
Path                                      Slack     Cause
========================================  ========  ================================
``scan_in[8]`` to ``u_slice_4``           -414 ps   func, half the period outside
``u_xbar`` flop to ``scan_out[9]``        -301 ps   func, as above
``u_apb_bridge.req`` to ``u_req_sync``    -367 ps   shift hold, pclk 440 ps early
``psel_q`` to ``scan_out[15]``            -214 ps   shift hold, APB flop, core clock
``u_slice_1/wr_valid`` to ``u_xbar``      -4.4 ps   flat only (+45.5 by the view)
========================================  ========  ================================

The flow had given the scan ports four periods in func, so it never
buffered them. The scan ports stand still in func and now get 10% of the
period outside there, as the slice's do, and the flow times them as sign-off
does. In shift no chain runs from an APB register to a core register, so the
APB-to-core data paths keep only their setup check; ``scan_out[15]``, which
chain 15 drives from the APB registers, counts from the APB clock. The flow
times the slices' arcs at a late derate of 1.15 in place of 1.05, for the
margin that the slices' views leave out. The crossings are listed in the
top's configuration.

ECO
---

The fourth run routed with no violations but missed setup by 13.5 ps at SS
on the segment stream's inputs to the intake, each path with up to four hold
buffers. ``make eco-top`` repairs the routed database on extracted wires at
SS and FF with the router's own repair of routed timing (``tools/eco.tcl``)
and routes the touched nets again.
Its one round resized 85 cells for setup and added 1,933 hold buffers at
endpoints that met hold by less than the coupling allowance:

=========================  ============  ============
Figure                     routed        after ECO
=========================  ============  ============
setup WNS at SS            -13.5 ps      +5.1 ps
setup TNS at SS            -167.7 ps     0
hold WNS at FF             +7.4 ps       +10.0 ps
cells                      87,956        89,889
hold buffers               19,604        21,537
router violations          0             0
=========================  ============  ============

Flat timing of both final netlists with their extracted parasitics
(``make flat-timing``) then passed in both modes at SS and FF: setup +0.7 ps
(inside slice 0) and hold +4.5 ps at SS in func, and +52.5 ps setup on the
paths that cross a slice's edge.

Drop at the slices
------------------

The top's first whole sign-off run on that layout failed only the static
drop, with the feed points at the assumed bumps (``scripts/bump_sources.py``,
four points along the M9 strap under each bump's 16 um pad)::

  FAIL  ir           0 of 2 items passed, 1712 s
        fail drop/VDD: 4.4594 % (at most 2), 31.2 mV at u_slice_0 (96.768, 438.837)
        fail drop/VSS: 4.4626 % (at most 2), 31.2 mV at u_slice_3 (96.768, 62.613)

The spine's cells saw at most 6.6 mV; the worst points were the slices
themselves, each drawing its 39.2 mW through its M6 pins, and the fillers
and taps in the channels beside them. Single M9 segments carried up to
9.6 mA and M8 segments 7.4 mA, on straps of 1.6 um every 21.6 um. M8 and M9
allow 2 um at most, so the mesh became 2 um straps every 6 um on both
layers, which puts about 4.5 times as much metal under each net, and
a 16 um pad now covers two or three straps of its net (960 feed points on
VDD, 880 on VSS). The top was routed again on the new grid (the slack of the
last row of ``table.rst``, after its ECO).

The next runs read 0.43% on VDD and 0.52% on VSS, but they did not count
the slices' power: the slice's layout had been built again in the meantime
(the tool settings had changed), with the same DEF and netlist but a GDS
whose bytes differ, so no run of the slice had judged that GDS, the top's
levels check failed, and the slices counted only what their views state,
which is nothing::

  FAIL  levels       0 of 1 items passed, 0 s
        fail osd_slice: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  power        4 of 4 items passed, 1204 s
        note: the power of osd_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Once the slice had been run again on its new GDS, the top's levels, power
and ir checks were run on their own, with each slice counted at the 39.23 mW
of its own run (332.6 mW for the block). The drop is 1.996% on VDD (13.97 mV)
and 1.71% on VSS (11.94 mV), within the top's 2.0% but with almost no margin
on VDD::

  PASS  power        4 of 4 items passed, 473 s
        note: each osd_slice counts with the 39.23 mW of its own run
  PASS  ir           2 of 2 items passed, 1094 s
  PASS  levels       1 of 1 items passed, 0 s

These figures rest on the assumed bumps and on the memories' estimated
power, as ``doc/spec.rst`` says. The slices' own drop (0.57% in the slice's
run) comes on top, within the slice's 1.0% share.

