osd_slice: scan enable paths at the first placement
=====================================================

The first placement of the slice RTL (22,429 cells at synthesis) missed
setup at SS by 24 ps, and every failing endpoint was an ``SE`` pin of a
scan flop::

  u_lane.u_carry_store.g_entry[14].value[4]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)  806.8  831.2  -24.4 (VIOLATED)
  u_lane.u_seg_buffer.entries[6][23]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)  799.1  801.5   -2.4 (VIOLATED)

Cause
-----

The constraints gave ``scan_en`` the same outside budget as the data ports,
60% of the period (533 ps). Its tree to 5,400 ``SE`` pins then had 330 ps,
less than it needs. The enable is left free in ``func`` so that the flow
also times and repairs the shift paths, which makes these paths real in the
flow, though the enable stands still in that mode.

Fix
---

The scan ports get 10% of the period outside in ``func`` and 30% in
``shift``. At the top, where the enable also crosses the die to reach the
slices, its paths in ``func`` got four core periods by a multicycle
exception (see ``top-first-placement.rst``); the slice has the same
exception, so the two levels agree.

========================= ========= ========= ======= ===========
Run                       WNS (ps)  TNS (ps)  Hold    Cell area
========================= ========= ========= ======= ===========
scan ports at 60%         -24.4     -225.7    -4.6    4,150.7 um2
scan ports at 10%         -1.0      -1.2      -7.1    4,160.9 um2
========================= ========= ========= ======= ===========

With the budget fixed, the worst path was the carry store's update
(``u_lane.u_carry_store.s3_index_a[0]`` to ``g_entry[10].value[14]``,
16 cells deep through the index decode and the 16-bit add). It met with
28 to 40 ps to spare once the lane RTL had moved on. Hold is shown with
ideal clocks and is not repaired before the clock tree.
