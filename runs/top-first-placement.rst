gazipur_osd: first placements of the top
=========================================

The top was synthesized with ``osd_slice`` as a black box and placed with
the eight slices as macros from the slice's placed abstract (LEF and a
timing view at SS). The first placement missed setup at SS by 145 ps::

  u_slice_0/scan_en (osd_slice)         298.4  442.9 -144.5 (VIOLATED)
  u_slice_4/scan_en (osd_slice)         298.1  442.1 -143.9 (VIOLATED)
  u_slice_4/seg_data[31] (osd_slice)    716.8  753.3  -36.4 (VIOLATED)
  u_compositor.u_video_out.vout_data[112]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  840.1  864.0  -23.9 (VIOLATED)

Causes and fixes
----------------

**Scan enable.** ``scan_en`` enters at the south edge and reaches the
north slices 450 um away, and each slice needs about 560 ps inside for its
own tree. The enable only moves in ``shift`` and is then held for several
slow clocks before a capture edge, so in ``func`` its paths now get four
core periods (``set_multicycle_path -setup 4``, ``-hold 3``), at both
levels. ``shift`` still times them at 10 ns.

**Resets.** ``check_setup`` also flagged ``rst_n`` and ``presetn`` for
lacking an input delay. They now name the clock of their synchronizer with
a delay of 0; the bound of one period by ``set_max_delay`` and the missing
removal check stay as before.

**Segment bus.** The intake's output registers (``u_intake.seg_data[*]``,
``seg_valid[*]``) drive the 64-bit bus straight to all eight slices. The
placer puts them in the south quarter of the spine (y = 67 to 133 um), near
the stream's ports, so the bus to ``u_slice_0`` and ``u_slice_4`` runs
about 400 um, through ten or eleven buffers of BUFx2 and BUFx3 with slews
of 100 to 140 ps. There is no logic on the path; the slice itself takes
110 to 145 ps from its pin to its input register. Timing repair has not run
yet at this stage, and the miss moves from run to run with the placement
(-36, -89 and -22 ps). The plan registers long spine buses once near the
centre; the segment bus has no such stage, which would halve the distance.

**Soft blockages.** The picture of these runs showed the spine's cells
packed into its middle 40 um, with nothing in the slice channels. The macro
placer, which leaves the fixed slices where they are, had put soft
blockages of its default halo (10 um) round each slice, so global
placement kept every cell 10 um off the slices: a third of the spine's
width. ``MACRO_PLACE_HALO`` is now
the keep-out of the floorplan, 1.08 um, at both levels. The spine's cells
then spread over its whole width, and the top met timing at placement.
The slice, where the placer had made no such blockages, did not change.

**Video out.** ``u_compositor.u_video_out.spare_valid`` selects between the
skid register and the new beat for all 120 data bits. Its path passes nets
of 15, 22, 30 and 29 loads through eight buffer levels before the last two
gates. It missed by 24 ps in the first run and met in the later ones; a
copy of the select register for each half of the word would take out
levels.

After the halo fix the worst paths have no slack to spare. The worst
(0.1 ps) runs in the compositor's blend, from ``u_blend.x_coverage[8]`` to
``u_blend.g_pixel[0].g_channel[2].u_channel.base_low[10]``: 17 cells, eight
of them full adders rippling their carries (``osd_blend_channel``). The
next is the segment bus to ``u_slice_4`` (9.9 ps).

=============================== ========= ========= ======= ========= =============
Run                             WNS (ps)  TNS (ps)  Hold    Overflow  Spine cells
=============================== ========= ========= ======= ========= =============
first placement                 -144.5    -771.1    25.0    0.0996    10,121.5 um2
``scan_en`` multicycle          -88.9     -188.2    13.3    0.0996    10,391.9 um2
reset delays, RTL update        -22.4     -52.4     13.7    0.0996    10,401.7 um2
chains keep one clock           -22.6     -51.7     13.3    0.0996    10,401.7 um2
macro halo 1.08 um              0.1       0.0       13.1    0.0990    10,347.7 um2
=============================== ========= ========= ======= ========= =============

Not checked
-----------

Timing is at SS with ideal clocks and placement parasitics. The slice view
was written from the placed slice, before its clock tree, so the top sees
no slice insertion delay. In these runs chains 6 and 14 took the bridge's
79 APB-clock flops between core-clock flops; the stitch now puts them at
the end of their chain, but that one change of clock still has no lockup
latch, and the flow's hold repair, which runs in ``func``, does not hold it.
