Slice: the flow's drop figure against sign-off's
================================================

Why
---

The stock flow's final report gives the routed slice a static drop of
2.26% on VDD, against the slice's 1.0% share, where sign-off's ir check
reads 0.57%. Both come from ``make signoff`` at ``7d6a51d`` (the slice's
layout of ``f145777``, GDS ``b271528b...``), the first from
``build/osd_slice/logs/final.log`` and the second from
``build/signoff/osd_slice/ir/``::

  Net              : VDD
  Corner           : slow
  Total power      : 1.03e-01 W
  Supply voltage   : 6.30e-01 V
  Worstcase IR drop: 1.43e-02 V
  Percentage drop  : 2.26 %

What the flow's report measures
-------------------------------

The analysis belongs to the stock flow's final report (stage
``6_report``), which runs it after the extraction, once for each rail that
the platform names. Our own stage report (``flow/report_stage.tcl``) runs
none. For the slice the final report takes:

===================  ==============================================================
Choice               Flow's final report
===================  ==============================================================
rails                VDD, then VSS, each alone (VSS read 2.08%)
supply               0.63 V, the platform's voltage for ``CORNER = WC``
corner               slow, the first of ``CORNERS``
power                computed at SS from the timer's default activity, since no
                     activity file is read, 103 mW
memories             counted, with their Liberty power under that activity
                     (50.3 mW of the 103 mW), not the specification's estimates
feed points          the net's own pins, the 22 M6 straps of each rail over the
                     whole core width, the same shapes that sign-off feeds
layer resistance     the database's, for M1 to M7 and the vias, which are the
                     platform's values per micron at each layer's minimum width
M8 and M9            no resistance set, which does not matter here, since the
                     slice has nothing above M6
===================  ==============================================================

The worst point in every run below, and in sign-off's, is the 64x64 file
that holds half B of the edge list (``u_lane.u_edge_rf_b``), whose voltage
both analyses report at its centre.

Runs
----

Each run reads copies of the slice's final database, SDC and SPEF from
``make signoff`` at ``7d6a51d`` (``6_final.odb``, md5 ``78f906c6...``) in
``build/drop_trace``, with the cell and memory Liberty files of the
platform, and analyzes VDD and VSS with ``analyze_power_grid``. For the
workload, each instance takes the power of sign-off's power report of the
same run (``build/signoff/osd_slice/power/instances.tsv``, TT, workload
window) through ``set_pdnsim_inst_power``, with the specification's memory
estimates added (2.5 mW a bank, 1.5 mW a 64x64 file, 2 mW a 128x64 file),
39.22 mW in all, of which the memories take 36.5 mW. The typical runs read
the SDC without its ``set_driving_cell`` lines, which name the slow
library. The run with the workload at TT comes down to these commands, and
the scripts of all runs are kept in ``build/drop_trace`` only::

  define_corners typical
  read_liberty -corner typical ...      (cells at TT, the three memories)
  read_db 6_final.odb
  read_sdc 6_final_typical.sdc
  set_propagated_clock [all_clocks]
  source $FLOW_HOME/platforms/asap7/setRC.tcl
  read_spef 6_final.spef
  set_pdnsim_inst_power -inst NAME -power WATTS -corner typical    (each instance)
  set_pdnsim_net_voltage -net VDD -voltage 0.7 -corner typical
  analyze_power_grid -net VDD -corner typical -voltage_file VDD.voltage.csv

==========================================  ========  ======  ===============  ===============
Run                                         Corner    Supply  VDD              VSS
==========================================  ========  ======  ===============  ===============
flow's report, rerun as it is               SS        0.63 V  14.3 mV, 2.26%   13.1 mV, 2.08%
the same, ``-source_type`` BUMPS, FULL or   SS        0.63 V  2.26%            2.08%
STRAPS
pins taken off, BUMPS (140 um)              SS        0.63 V  24.0%            24.1%
pins taken off, STRAPS                      SS        0.63 V  2.32%            2.10%
typical corner, default activity, 114 mW    TT        0.7 V   12.8 mV, 1.83%   11.8 mV, 1.68%
workload power, 39.22 mW                    SS        0.63 V  6.14 mV, 0.97%   5.65 mV, 0.90%
workload power, 39.22 mW                    TT        0.7 V   5.53 mV, 0.79%   5.08 mV, 0.73%
the same, read from the DEF with the        TT        0.7 V   0.79%            0.73%
layers' resistance set from the LEF widths
the same, M6 sheet resistance ten times     TT        0.7 V   0.81%            0.74%
sign-off's ir check in the same run         TT        0.7 V   4.01 mV, 0.57%   3.43 mV, 0.49%
==========================================  ========  ======  ===============  ===============

The rerun repeats the log's figures exactly. The source model changes
nothing while the net has pins, and changes the figure once they are
taken off, so the analysis is fed at the slice's own M6 pins. The feed
points therefore play no part in the difference. Read from the DEF, with
each layer's sheet resistance set from the platform's values per micron at
the LEF's minimum width, the database gives the same figure, so it carries
exactly those resistances. The runs with the pins taken off and with M6
ten times as resistive show that the analysis does respond to its feed
points and its resistances.

Most of the difference is the power. The default activity puts 52.8 mW
into the standard cells and 50.3 mW into the memories, where the workload
puts 2.7 mW and 36.5 mW. With the workload's powers the flow's analysis
reads 0.97% at 0.63 V. At 0.7 V the same power draws 10% less current and
the percentage is taken of an 11% higher supply, so the figure falls to
0.79%, and the drop falls in the ratio 0.63 / 0.7 (6.14 to 5.53 mV). The
corner matters only through the power it computes (114 mW at TT against
103 mW at SS with the default activity), so it makes no difference once the
powers are given.

The last 0.22 points were not traced. With the same powers, supply, feed
points and resistances, the two analyses agree at the standard cells
(0.33 mV apart at most, 0.005 mV on average) but not at the memories,
whose one reported voltage differs by up to 1.5 mV (half B of the edge
list, 5.53 against 4.01 mV) and goes either way (half A 2.52 against
2.90 mV, bank 0 0.75 against 1.14 mV). Both analyses report one voltage a
memory, at its centre, while the grid reaches the memory through its M4
rails.

Left open
---------

* The remainder at the memories. Sign-off's own analysis was not run here,
  and how each analysis spreads a memory's current over its rails was not
  looked into.
* The workload's powers were taken from sign-off's power report and not
  computed again from an activity file. The project's own power runs
  (``scripts/power_ratio.py``) cover the standard cells only.
* The top's final report runs the same analysis (1.20% on VDD in the same
  build), which was not traced.
