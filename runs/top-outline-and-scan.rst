gazipur_osd: outline, loads and scan budgets of the specification
==================================================================

The top was brought in line with *gazipur-osd specification* (sections *Floorplan*,
*Scan*, and *Port drivers, loads and scan budgets*):

* The slice's height is fixed at 27 die steps (116.64 um) and its width
  rounded up, which keeps its die at 172.8 x 116.64 um.
* The spine is at least 67.4 um wide for its vertical wires (it had been
  60.5 um), the margins are 3.456 um at the sides and 4.32 um at the ends,
  and the die is 419.9 x 501.12 um. The specification's 409.54 um wide die
  assumed a slice of 167.62 um, with 3,200 um2 of cells against the 3,461
  synthesized.
* Output loads are those of the specification (2 to 10 fF), not 2 fF.
* In ``shift`` the scan ports get 5 ns outside; in ``func`` the three scan
  ports get half the core period (444 ps).
* The APB-clock flops form the tail of chain 15 (79 of the bridge's flops,
  placed 903 to 983 of its 984), and all sixteen chains hold 983 or 984 flops.
* The top's pins may use M5 and M7.

With the scan budgets of ``func`` the scan ports failed, though they only
move in ``shift``::

  scan_out[9] (output)                  417.7  556.5 -138.7 (VIOLATED)
  scan_out[1] (output)                  417.7  527.2 -109.4 (VIOLATED)
  u_slice_4/scan_in[1] (osd_slice)      829.5  895.2  -65.7 (VIOLATED)

A chain that starts in a north slice ends 400 um from its port at the
south edge, and ``scan_in`` runs as far to the north slices. The scan
ports' paths in ``func`` now get four core periods, like those of
``scan_en``; ``shift`` times them at 10 ns as before.

The worst paths are then two long spine wires into and out of the north
slices, both from RTL that has no register near the centre::

  u_slice_0/seg_data[6] (osd_slice)     777.8  865.8  -88.0 (VIOLATED)
  u_regs.lane_count[128]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  839.1  880.2  -41.1 (VIOLATED)

* ``u_intake.seg_data[6]`` to ``u_slice_0/seg_data[6]``: no logic, ten
  buffers over some 350 um from the intake (y = 68 to 115 um) to the slice
  (from y = 380 um), slews up to 143 ps. The specification registers long spine
  buses once near the centre; the segment bus has no such register.
* ``u_slice_4/lane_busy`` to ``u_regs.lane_count[128]``: six buffers over
  a similar distance, with six gates of the render-cycle counter's enable
  and update (one of them with a fan-out of 54). The register file sits with the
  bridge in the south, not beside the compositor at the centre; registering
  ``lane_busy`` on arrival would take the gates off the long wire.

Both move by tens of ps from run to run with the placement, and neither has
seen timing repair yet, which follows the clock tree.

============================== ========= ========= ======= ========= =============
Run                            WNS (ps)  TNS (ps)  Hold    Overflow  Spine cells
============================== ========= ========= ======= ========= =============
outline, loads, scan budgets   -138.7    -430.4    13.4    0.0995    10,335.3 um2
scan ports multicycle in func  -88.0     -382.6    13.3    0.0995    10,340.8 um2
============================== ========= ========= ======= ========= =============
