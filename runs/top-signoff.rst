gazipur_osd: sign-off runs
==========================

The top's sign-off runs on its final layout (``runs/top-routed.rst``) with
``signoff/gazipur_osd.toml``. The slices are taken by their routed views,
LEF and GDS, and the slice's own run must have judged the same GDS
(``levels``).

Every check but drc
-------------------

drc checks a fifth of the die's 10 um windows, 459 of them, with the flow's
KLayout deck. At four jobs it finished 57 windows in 28 minutes, about two
minutes a window, so the whole check would take about four hours. It was
stopped, and the other checks were run with ``--record``, which also wrote
the top's figures into ``runs/signoff.csv``::

  signoff run signoff/gazipur_osd.toml --only <every check but drc> --record -j 6

  PASS  crossings    7 of 7 items passed
  PASS  slack        42 of 42 items passed, 652 s
  PASS  clocks       16 of 16 items passed, 1597 s
  PASS  gatesim      16 of 16 items passed, 1599 s
  PASS  mutants      2 of 2 items passed, 2100 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail osd_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL gazipur_osd (not signed off): 27 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

============================  =================================  ==========
Figure                        Value                              Limit
============================  =================================  ==========
setup slack, func             +8.5 ps SS, +112.9 ps TT, +165.4   >= 0
                              ps FF
hold slack, func              +25.0 ps SS, +16.7 ps TT, +7.4 ps  >= 0
                              FF
setup, hold slack, shift      +4.01 ns, +7.4 ps                  >= 0
timed endpoints, exceptions   66,288, 11 (212 endpoints)
cells at synthesis            50,967                             54,000
mutants caught                27 of 30, 18 of 20 in control      26 of 30,
                                                                 14 of 20
lines, branches covered       99.5%, 98.7%                       90%
============================  =================================  ==========

The levels check failed because the slice's layout had been built again
after the slice's own run, with the same DEF and netlist but a GDS whose
bytes differ (its header carries the time it was written). The slice was
run again on that GDS, and ended in SIGNOFF PASS; the top's levels, power and ir
checks then passed on their own run::

  signoff run signoff/gazipur_osd.toml --only levels,power,ir -j 6

  PASS  power        4 of 4 items passed, 473 s
        note: each osd_slice counts with the 39.23 mW of its own run
  PASS  ir           2 of 2 items passed, 1094 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: power_mw=332.56

The power and ir checks of the run above had counted the slices at nothing,
since levels had failed; these replace them. drc remains to be run.

Survivors of the mutation check, each still wanting a better test:

====  ======================================================================
 #    Mutant
====  ======================================================================
16    ``u_apb_bridge.psel_q`` keeps its last value through ``presetn``
21    the edge stepper's pass-0 write-back flag of slice 0 held at 1
25    slice 1's lane clock-gate enable held at 1 by ``credits_owed`` (power
      only)
97    the blend's ``busy`` held at 1 (keeps the compositor's clock running,
      power only)
101   one bit of the crossbar's entry-data load condition held at 1
====  ======================================================================

Whole run on the rebuilt top
----------------------------

Once the slice's views were written on extracted wires and the top was
built again on them (``runs/top-views.rst``), the top's whole run, drc
included, was repeated with ``--record`` at 10 jobs. A first attempt
failed only ``slack``, at the slices' clock pins::

  FAIL  slack        41 of 42 items passed, 225 s
        fail min_period/func/SS: -0.02677 ns (at least 0), u_slice_0/clk; 8 of 8 endpoints miss, by 0.2142 ns in all

The views now carry the slice's own minimum period, and the top was built
again on them, with the same figures at every stage. The second run passed
every check::

  signoff run signoff/gazipur_osd.toml -j 10 --record

  PASS  slack        42 of 42 items passed, 233 s
  PASS  power        4 of 4 items passed, 570 s
        note: each osd_slice counts with the 39.23 mW of its own run
  PASS  ir           2 of 2 items passed, 874 s
  PASS  routing      6 of 6 items passed, 1029 s
  PASS  mutants      2 of 2 items passed, 1470 s
  PASS  drc          3 of 3 items passed, 2643 s
        note: the deck ran on 459 of the die's 2295 windows; --seed draws others
        note: 304611 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS gazipur_osd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================  =================================  ==========
Figure                        Value                              Limit
============================  =================================  ==========
setup slack, func             +25.2 ps SS, +137.4 ps TT, +185.9  >= 0
                              ps FF
hold slack, func              +9.6 ps SS, +8.9 ps TT, +7.4 ps    >= 0
                              FF
setup, hold slack, shift      +4.06 ns SS, +7.4 ps FF            >= 0
IR drop                       1.996% VDD (13.97 mV), 1.71% VSS   2.0%
power at TT                   332.0 mW (slices 313.8 mW)
cells, placed                 83,529
mutants caught                27 of 30, 19 of 20 in control      26 of 30,
                                                                 14 of 20
============================  =================================  ==========

The drc check of the earlier layout (``a586b23``) had also passed on its own
run (``--only drc``, 2,684 s), before the rebuild.

Mutant 101 now falls to the lanes run's bar labels. Of the four that
survive, 25 and 97 only keep a clock gate open while the unit is idle, which
no port can show. For 16, ``psel_q`` is read only together with
``penable_q``, which shares its reset and loads on the same edges, so its
reset value never reaches an output. For 21, an argument over the write-back
indices finds no reachable case, and a monitor on the condition saw no hit
in any run; a formal proof was stopped undecided after 131 frames, so
neither is proved.

The same check in a clean clone
-------------------------------

``make signoff SIGNOFF_THREADS=8`` in a clean clone of ``77778da`` rebuilt
both levels to the same final netlists and DEFs. The top's run there failed
only ``record``, since the clone's ``runs/signoff.csv`` still held the
figures of the layout before the views were mended::

  FAIL  record       18 of 21 items passed, 0 s
        fail cell_area_um2: 12164, recorded as 12856 (within 257)
        fail power_mw: 331.99, recorded as 18.719 (within 0.374)
        fail wire_length_um: 7.7655e+05, recorded as 8.0133e+05 (within 1.6e+04)

After pulling ``08b9f4a``, which holds the new record and otherwise changes
only documents, the top's run in that clone passed with every figure
compared::

  signoff run signoff/gazipur_osd.toml -j 12

  PASS  drc          3 of 3 items passed, 2156 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS gazipur_osd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
