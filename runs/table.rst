Runs
====

Decisive runs of synthesis, floorplan and placement, newest last. Timing is
at SS (0.63 V, 100 C) after detailed placement, with scan flops, clock
gates, derates and uncertainty, ideal clocks and placement parasitics.
Nothing is routed yet, so there is no DRC count. Overflow is global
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
