Runs
====

Decisive runs of synthesis, floorplan and placement, newest last. Timing is
at SS (0.63 V, 100 C) after detailed placement, with scan flops, clock
gates, derates and uncertainty, ideal clocks and placement parasitics.
Nothing is routed at this stage, so there is no DRC count. Overflow is global
placement's final overflow. Area is the standard cells' (taps included);
utilization counts cells and macros over the core. Records of the runs
that changed something are in the files named.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - first synthesis (``first-synthesis.rst``)
     - slice
     - synthesis
     - -14 (estimate)
     -
     -
     -
     -
     - 3,449.6
     - 52.2% planned
   * - first synthesis
     - top
     - synthesis
     - -15 (estimate)
     -
     -
     -
     -
     - 7,972.2
     -
   * - scan ports at 60% (``slice-scan-enable.rst``)
     - slice
     - placed
     - -24.4
     - -225.7
     - -4.6
     - 0.098
     - not routed
     - 4,150.7
     - 55.8%
   * - scan ports at 10%
     - slice
     - placed
     - -1.0
     - -1.2
     - -7.1
     - 0.098
     - not routed
     - 4,160.9
     - 55.9%
   * - lane RTL update
     - slice
     - placed
     - 40.3
     - 0.0
     - -2.9
     - 0.098
     - not routed
     - 4,187.1
     - 55.5%
   * - first placement (``top-first-placement.rst``)
     - top
     - placed
     - -144.5
     - -771.1
     - 25.0
     - 0.100
     - not routed
     - 10,121.5
     - 82.2%
   * - ``scan_en`` multicycle
     - top
     - placed
     - -88.9
     - -188.2
     - 13.3
     - 0.100
     - not routed
     - 10,391.9
     - 82.2%
   * - reset delays, RTL update
     - top
     - placed
     - -22.4
     - -52.4
     - 13.7
     - 0.100
     - not routed
     - 10,401.7
     - 82.3%
   * - chains keep one clock
     - top
     - placed
     - -22.6
     - -51.7
     - 13.3
     - 0.100
     - not routed
     - 10,401.7
     - 82.3%
   * - macro halo 1.08 um
     - top
     - placed
     - 0.1
     - 0.0
     - 13.1
     - 0.099
     - not routed
     - 10,347.7
     - 82.3%
   * - outline, loads, scan budgets (``top-outline-and-scan.rst``)
     - top
     - placed
     - -138.7
     - -430.4
     - 13.4
     - 0.100
     - not routed
     - 10,335.3
     - 82.3%
   * - scan ports multicycle in func
     - top
     - placed
     - -88.0
     - -382.6
     - 13.3
     - 0.100
     - not routed
     - 10,340.8
     - 82.3%
   * - memory check derates, uncertainty rounded (``early-checks.rst``)
     - slice
     - placed
     - 40.8
     - 0.0
     - -3.6
     - 0.100
     - not routed
     - 4,180.1
     - 55.4%
   * - memory check derates, uncertainty rounded
     - top
     - placed
     - -70.6
     - -113.5
     - 28.7
     - 0.099
     - not routed
     - 10,338.2
     - 82.3%
   * - lane buffer of 32 segments (``top-segment-bus.rst``)
     - slice
     - placed
     - 37.6
     - 0.0
     - -9.4
     - 0.0991
     - not routed
     - 5,131.1
     - 55.8%
   * - segment bus register, placed by the intake
     - top
     - placed
     - -90.6
     - -358.2
     - 13.4
     - not kept
     - not routed
     - 10,386.4
     - 83.0%
   * - segment bus register, region added before the scan swap
     - top
     - placed
     - -20.0
     - -262.5
     - 20.5
     - not kept
     - not routed
     - 10,378.4
     - 83.0%
   * - output register loaded by a clock gate, region still before the swap
     - top
     - placed
     - -151.9
     - -1,019.4
     - 20.7
     - not kept
     - not routed
     - 10,336.4
     - 83.0%
   * - region filled after the scan swap
     - top
     - placed
     - 29.1
     - 0.0
     - 23.7
     - 0.0995
     - not routed
     - 10,347.9
     - 83.0%
   * - CI run from a clean clone at ``feb1681`` (read data kept through reset)
     - top
     - placed
     - -10.0
     - -10.0
     - 13.8
     - 0.0989
     - not routed
     - 10,345.1
     - 83.0%
   * - CI run from a clean clone at ``e4616b7`` (slice port registers gated)
     - slice
     - placed
     - 37.6
     - 0.0
     - -9.3
     - 0.0997
     - not routed
     - 5,114.8
     - 55.7%
   * - CI run from a clean clone at ``e4616b7``
     - top
     - placed
     - 20.0
     - 0.0
     - 13.8
     - 0.0997
     - not routed
     - 10,338.2
     - 83.0%

Slice after the clock tree
--------------------------

From the clock tree on, the slice is timed at SS and FF together, with
propagated clocks: on placement estimates after the tree, and on extracted
wires after routing. WNS and TNS are setup at SS, hold is the worst hold
slack at FF. Overflow counts the tracks by which global routing exceeds its
derated capacity, on edges that all still have free tracks. DRC counts the
detailed router's markers. Cells leave out taps, fillers and decaps, and
area counts the standard cells and taps. Skew is the spread of the
registers' mean clock arrivals at SS, insertion their mean. Up to the row
with the tree settings of OpenROAD only, both also counted the memory clock
pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Hold buffers
     - Skew (ps)
     - Insertion (ps)
   * - memories on the nearest leaf (``slice-memory-clocks.rst``)
     - tree
     - 7.0
     - 0.0
     - 0.4
     -
     -
     -
     -
     - 4,255
     - 60.3
     - 315.0
   * - a leaf buffer for each memory, rebalanced
     - tree
     - 9.9
     - 0.0
     - 10.0
     -
     -
     - 34,892
     - 5,495.9
     - 3,439
     - 27.6
     - 314.6
   * - the same, routed, banks abutted (``slice-stacked-banks.rst``)
     - routed
     - 14.3
     - 0.0
     - 8.6
     - 24
     - 4
     - 35,956
     - 5,585.3
     - 4,514
     - 27.6
     - 298.1
   * - banks 48 nm apart
     - routed
     - 15.6
     - 0.0
     - 8.3
     -
     - 4
     - 35,581
     - 5,548.2
     - 4,464
     - 41.2
     - 293.4
   * - banks 96 nm apart
     - tree
     - 20.4
     - 0.0
     - 10.0
     -
     -
     - 35,183
     - 5,499.8
     - 3,886
     - 32.4
     - 330.5
   * - banks 96 nm apart (``slice-routed-signoff.rst``)
     - routed
     - 17.7
     - 0.0
     - 7.6
     - 19
     - 0
     - 36,101
     - 5,600.9
     - 4,804
     - 34.7
     - 314.1
   * - tree settings of OpenROAD only, leaf copies for the memories
     - tree
     - 4.1
     - 0.0
     - 10.0
     -
     -
     - 34,921
     - 5,494.1
     - 3,665
     - 41.8
     - 338.3
   * - the same
     - routed
     - 15.0
     - 0.0
     - 8.2
     - 9
     - 0
     - 35,899
     - 5,582.8
     - 4,647
     - 46.3
     - 327.8
   * - strongest leaf buffer for the memories
     - tree
     - 13.3
     - 0.0
     - 7.8
     -
     -
     - 35,071
     - 5,520.6
     - 3,670
     - 14.2
     - 338.4
   * - the same
     - routed
     - 25.8
     - 0.0
     - 9.0
     - 12
     - 0
     - 35,998
     - 5,610.3
     - 4,581
     - 17.9
     - 327.7
   * - slice port registers gated (RTL ``cb9f9f9``)
     - tree
     - 5.3
     - 0.0
     - 10.0
     -
     -
     - 35,158
     - 5,490.7
     - 3,723
     - 13.5
     - 316.7
   * - the same
     - routed
     - 14.1
     - 0.0
     - 8.5
     - 65
     - 0
     - 36,151
     - 5,591.1
     - 4,547
     - 22.6
     - 305.2
   * - scan outputs behind buffers (``slice-routed-signoff.rst``)
     - tree
     - 12.5
     - 0.0
     - 10.0
     -
     -
     - 35,162
     - 5,490.0
     - 3,717
     - 13.5
     - 316.7
   * - the same
     - routed
     - 12.4
     - 0.0
     - 8.6
     - 67
     - 0
     - 36,080
     - 5,582.4
     - 4,570
     - 23.3
     - 303.2
   * - scan chains by clock leaf (``scan-by-leaf.rst``)
     - tree
     - 14.3
     - 0.0
     - 10.8
     -
     -
     - 34,303
     - 5,419.4
     - 2,749
     - 13.5
     - 316.6
   * - the same
     - routed
     - 23.7
     - 0.0
     - 11.1
     - 80
     - 0
     - 34,947
     - 5,493.6
     - 3,454
     - 23.4
     - 302.7
   * - tree cells of the first flavour, memory leaf buffers the strongest of them (``clock-tree-roots.rst``)
     - tree
     - 14.1
     - 0.0
     - 10.3
     -
     -
     - 33,563
     - 5,363.0
     - 2,163
     - 14.2
     - 249.4
   * - the same
     - routed
     - 33.7
     - 0.0
     - 9.2
     - 98
     - 0
     - 34,361
     - 5,442.9
     - 2,979
     - 18.2
     - 240.7

Top after the clock tree
------------------------

The top is timed as the slice is after the tree, with the slices by their
routed views. Overflow is global routing's, in tracks, after its repairs (after the ECO,
that of its own incremental route); the first route's figure counts 485
edges. Skew and insertion are those of the
top's own registers at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Hold buffers
     - Skew (ps)
     - Insertion (ps)
   * - root gate on vin_valid (``top-routed.rst``)
     - tree
     - -309.7
     - -24,869.1
     - 10.0
     -
     -
     - 69,937
     - 11,444.5
     - 12,147
     - 18.5
     - 579.2
   * - root gate from a flop
     - tree
     - 3.8
     - 0.0
     - 9.9
     -
     -
     - 72,413
     - 11,669.3
     - 14,291
     - 16.9
     - 565.8
   * - the same, 40 um seg relay region
     - route
     - not reached
     -
     -
     - 1,076
     - 688
     -
     -
     -
     -
     -
   * - 6 um region, soft blockages in the channels
     - global route
     - 23.5
     - 0.0
     - 7.4
     - 33
     -
     - 87,855
     - 12,915.4
     - 19,451
     - 43.7
     - 605.4
   * - the same
     - routed
     - 45.5
     - 0.0
     - 2.8
     - 33
     - 0
     - 87,855
     - 12,915.4
     - 19,451
     - 28.8
     - 549.2
   * - scan ports at 10% in func, shift crossings, slice derate 1.15
     - global route
     - -12.3
     - -257.1
     - 5.7
     - 37
     -
     - 87,956
     - 12,941.8
     - 19,604
     - 48.5
     - 632.4
   * - the same
     - routed
     - -13.5
     - -167.7
     - 7.4
     - 37
     - 0
     - 87,956
     - 12,941.8
     - 19,604
     - 33.1
     - 580.4
   * - the same, after the ECO
     - routed
     - 5.1
     - 0.0
     - 10.0
     - 87
     - 0
     - 89,889
     - 13,093.9
     - 21,537
     - 33.1
     - 580.6
   * - M8 and M9 straps of 2 um every 6 um
     - global route
     - 7.8
     - 0.0
     - 5.0
     - 43
     -
     - 89,862
     - 13,052.0
     - 21,751
     - 42.2
     - 662.1
   * - the same
     - routed
     - -3.2
     - -7.2
     - 5.5
     - 43
     - 0
     - 89,862
     - 13,052.0
     - 21,751
     - 29.1
     - 632.2
   * - the same, after the ECO (final)
     - routed
     - 9.0
     - 0.0
     - 7.2
     - 130
     - 0
     - 92,294
     - 13,245.0
     - 24,181
     - 29.2
     - 632.3
   * - views written on extracted wires, no slice derate (``top-views.rst``)
     - tree
     - 3.6
     - 0.0
     - 6.1
     -
     -
     - 68,984
     - 11,376.8
     - 10,773
     - 21.0
     - 576.6
   * - the same
     - global route
     - 18.9
     - 0.0
     - 2.7
     - 5
     -
     - 83,529
     - 12,552.8
     - 15,603
     - 57.8
     - 624.2
   * - the same, routed (the ECO changed nothing; final at ``49b1b0a``)
     - routed
     - 10.9
     - 0.0
     - 7.1
     - 5
     - 0
     - 83,529
     - 12,552.8
     - 15,603
     - 30.4
     - 572.0
   * - scan chains by clock leaf, on the new slice's views (``scan-by-leaf.rst``)
     - tree
     - 1.0
     - 0.0
     - 8.0
     -
     -
     - 63,805
     - 10,965.8
     - 5,628
     - 16.7
     - 622.7
   * - the same
     - global route
     - 19.7
     - 0.0
     - 9.7
     - 43
     -
     - 76,623
     - 11,973.4
     - 8,448
     - 54.0
     - 664.8
   * - the same, routed (the ECO changed nothing)
     - routed
     - 26.7
     - 0.0
     - 9.8
     - 43
     - 0
     - 76,623
     - 11,973.4
     - 8,448
     - 35.9
     - 616.5
   * - M7 straps every 5.4 um over the slices (``top-mesh-over-slices.rst``); same tree
     - global route
     - 12.9
     - 0.0
     - 9.7
     - 34
     -
     - 76,711
     - 11,982.1
     - 8,465
     - 53.7
     - 665.8
   * - the same, routed (the ECO changed nothing; final)
     - routed
     - 20.5
     - 0.0
     - 10.0
     - 34
     - 0
     - 76,711
     - 11,982.1
     - 8,465
     - 30.7
     - 615.7
   * - slice pins and top sinks behind two roots, tree cells of the first flavour, no repair on global routes (``clock-tree-roots.rst``)
     - tree
     - 5.3
     - 0.0
     - 5.0
     -
     -
     - 60,693
     - 10,690.5
     - 2,473
     - 18.6
     - 457.1
   * - the same, after the ECO
     - routed
     - 10.0
     - 0.0
     - 11.2
     - 28
     - 0
     - 62,942
     - 10,853.4
     - 3,663
     - 30.1
     - 463.5
   * - setup and design rules repaired on global routes again, hold left to the ECO, rst_n buffered
     - global route
     - 16.9
     - 0.0
     - -12.2
     - 35
     -
     - 71,155
     - 11,510.7
     - 2,527
     - 36.6
     - 485.8
   * - the same, after the ECO (final)
     - routed
     - 28.1
     - 0.0
     - 10.1
     - 35
     - 0
     - 72,588
     - 11,623.4
     - 3,960
     - 31.9
     - 451.7

Sign-off runs of release 1.0
----------------------------

Whole runs and record runs of the sign-off command on the layouts of
``6a7f096`` (slice GDS ``1412287e...``, top ``43c38867...``), in one clone
(``release-1.0.rst``). Slack is the worst of all modes and corners: setup at
SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Drop VDD
     - Mutants all / control
     - DRC windows
   * - whole, ``--record``, at ``2041ac1``
     - slice
     - PASS (28)
     - +36.5
     - +10.8
     - 39.16
     - 0.57%
     - 86.7% / 90%
     - 46 of 228, 0
   * - 12 checks and power, ``--record``, at ``2041ac1``
     - top
     - partial (13)
     - +18.0
     - +10.2
     - 330.75
     -
     -
     -
   * - whole, ``--release``, at ``932c66e``
     - slice
     - PASS (29)
     - +36.5
     - +10.8
     - 39.16
     - 0.57%
     - 86.7% / 90%
     - 46 of 228, 0
   * - whole, ``--release``, at ``932c66e``
     - top
     - PASS (30)
     - +18.0
     - +10.2
     - 330.75
     - 1.52%
     - 90% / 95%
     - 459 of 2,295, 0
   * - drc alone, ``--seed 1``, at ``2041ac1``
     - top
     - partial (1)
     -
     -
     -
     -
     -
     - 459 of 2,295, 0

Sign-off runs after release 1.0
-------------------------------

The same layouts, after the bench and check changes since the release
(``signoff-after-1.0.rst``), in the release's clone. Columns as above.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Drop VDD
     - Mutants all / control
     - DRC windows
   * - drc alone, ``--seed 2``, from ``932c66e``
     - top
     - partial (1)
     -
     -
     -
     -
     -
     - 459 of 2,295, 0
   * - drc alone, ``--seed 3``, from ``932c66e``
     - top
     - partial (1)
     -
     -
     -
     -
     -
     - 459 of 2,295, 0
   * - whole, ``--record``, at ``610de81``
     - slice
     - PASS (28)
     - +36.5
     - +10.8
     - 39.16
     - 0.57%
     - 90% / 100% (90% / 90% by the top's bench alone)
     - 46 of 228, 0
   * - whole, ``--record``, at ``610de81``
     - top
     - PASS (29)
     - +18.0
     - +10.2
     - 330.75
     - 1.52%
     - 90% / 95%
     - 459 of 2,295, 0
   * - drc alone, ``--seed 4``, at ``610de81``
     - top
     - partial (1)
     -
     -
     -
     -
     -
     - 459 of 2,295, 0
   * - release 1.1: whole, ``--release``, at ``d98ca82`` (``release-1.1.rst``)
     - slice
     - PASS (29)
     - +36.5
     - +10.8
     - 39.16
     - 0.57%
     - 90% / 90% (the top's bench alone)
     - 46 of 228, 0
   * - release 1.1: whole, ``--record``, at ``89cbf66``
     - top 1.1
     - FAIL (29 passed; levels: the slice's run was not finished)
     - +18.1
     - +10.2
     - 17.44 (slices left out)
     - 0.53% (slices left out)
     - 93.3% / 95.0%
     - 459 of 2,295, 0
   * - release 1.1: whole, ``--record``, at ``c9f4c0c``
     - top 1.1
     - PASS (30)
     - +18.1
     - +10.2
     - 330.76
     - 1.52%
     - 93.3% / 95.0%
     - 459 of 2,295, 0
   * - release 1.1: whole, ``-j 8``, at ``7d48c56``
     - slice
     - PASS (29)
     - +36.5
     - +10.8
     - 39.16
     - 0.57%
     - 90% / 100%
     - 46 of 228, 0
   * - release 1.1 with the port part: whole, ``--record``, at ``bb9042c``
     - top 1.1
     - PASS (30)
     - +17.9
     - +10.2
     - 330.76
     - 1.52%
     - 93.3% / 95.0%
     - 459 of 2,295, 0
   * - drc alone, ``--seed 31`` to ``34``, at ``bb9042c``
     - slice
     - partial (1 each)
     -
     -
     -
     -
     -
     - 46, 45, 46, 45 of 228, 0
   * - release 1.1: ``make signoff``, ``--release``, clean clone of ``a99dd33`` (``v1.1``)
     - slice
     - PASS (29)
     - +36.5
     - +10.8
     - 39.16
     - 0.57%
     - 90% / 90% (the top's bench alone)
     - 46 of 228, 0
   * - release 1.1: ``make signoff``, ``--release``, clean clone of ``a99dd33`` (``v1.1``)
     - top 1.1
     - PASS (31)
     - +17.9
     - +10.2
     - 330.76
     - 1.52%
     - 93.3% / 95.0%
     - 459 of 2,295, 0
   * - drc alone, ``--seed 5``, at ``ed6345a``
     - top 1.1
     - partial (1)
     -
     -
     -
     -
     -
     - 459 of 2,295, 0
   * - drc alone, ``--seed 35`` to ``37``, at ``ed6345a``
     - slice
     - partial (1 each)
     -
     -
     -
     -
     -
     - 45, 46, 46 of 228, 0
