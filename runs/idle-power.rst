Idle power against full load
============================

The idle-power target compares standard-cell power with labels static, no
video valid and no rendering against full load. ``scripts/power_ratio.py``
takes the activity of the testbench's ``idle`` and ``workload`` runs, each
simulated on the placed netlists of both levels, and reports standard-cell
power at TT with placement parasitics. Both are estimates: the netlists have
no clock tree yet, and the memories' power is left out.

The first run, on placed netlists from before the change below, gave 21.63%
against a limit of 15%. Idle power was almost all the internal power of flops
clocked while nothing moved: 0.46 mW in each slice and 1.22 mW in the spine.
In each slice about 300 of those flops were the port data registers, which
stood on the free clock. They now load through clock gates that their ports'
valids open (the segment, bank-write and bank-read data, the write word and
the read data), and only the valid and credit flops stay on the free clock.

The second run, on the CI run's placed netlists of ``e4616b7``, annotated
107,627 pins of the slice and 175,308 of the top from both activity files::

  part            workload mW   idle mW
  u_slice_0             1.537     0.117
  u_slice_7             1.593     0.109
  spine                 8.544     1.255
  total                22.240     2.158
  idle_power_ratio_pct 9.70

================================== ============ =========== =========
Netlists                           Full load    Idle        Ratio
================================== ============ =========== =========
before the port gates              25.30 mW     5.47 mW     21.63%
port registers clock-gated         22.24 mW     2.16 mW     9.70%
================================== ============ =========== =========

The spine's 1.26 mW of idle power is now most of what is left: the
render-cycle counters and the port skid buffers of the video and segment
inputs still run on the free clock. The ratio must be measured again on the
routed netlists, with the clock trees, which add clock power to both runs.
