Top: M7 straps every 5.4 um over the slices
===========================================

Why
---

In the whole sign-off run of the top at ``a3e3fa8`` (``scan-by-leaf.rst``)
the drop on VDD read 1.995% against the top's 2.0%, 14.0 mV at
``u_slice_0`` (96.768, 438.837). The analysis's files
(``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` of that run) show where:
the top's own cells dropped 3.5 mV at most, while each slice's current is
drawn on its M6 pins at the slice's centre column (x = 96.768 um for the
slices in R0, 350.784 um in MY). Each of the 22 pins carries about 2.5 mA
there, along 0.288 um of M6 from the nearest M7 straps of its net, which
stood 10.8 um apart: 7.4 um and 3.4 um away at the left slices. An
estimate from those segments' currents, with the M6 resistance left as an
unknown fitted to the reading, put most of the slices' drop on that
stretch of pin; the run below, with the straps twice as close, took 3.4 mV
off.

What changed
------------

``flow/gazipur_osd/pdn.tcl`` (``e40ec66``): over each slice a macro grid
draws the M7 straps at 5.4 um, in line with the core grid's (which it
replaces there), with M6-M7 vias as before and M7-M8 vias; the offset comes
from each orientation's column of slices in the database. The tree and the
placement are unchanged; the router then had 34 overflow edges against 43
and no violations.

Runs
----

First, sign-off's power, ir and levels checks alone on the new top, against
the slice's run of ``a3e3fa8`` (same slice GDS)::

  signoff run signoff/gazipur_osd.toml --only levels,power,ir -j 4 --out build/signoff/exp_ir

  PASS  power        4 of 4 items passed, 318 s
  PASS  ir           2 of 2 items passed, 826 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: power_mw=331.4

Then the top's whole run at ``2d33c73`` (same layout as ``e40ec66``), with
``--record``, which wrote the top's rows of ``runs/signoff.csv``::

  signoff run signoff/gazipur_osd.toml -j 10 --record

  PASS  slack        42 of 42 items passed, 499 s
  PASS  power        4 of 4 items passed, 762 s
        note: each osd_slice counts with the 39.22 mW of its own run
  PASS  ir           2 of 2 items passed, 1294 s
  PASS  mutants      2 of 2 items passed, 1727 s
  PASS  drc          3 of 3 items passed, 3282 s
        note: the deck ran on 459 of the die's 2295 windows; --seed draws others
        note: 363145 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS gazipur_osd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================  =================================  ==========
Figure                        Value                              Limit
============================  =================================  ==========
setup slack, func             +23.4 ps SS, +131.5 ps TT, +180.2  >= 0
                              ps FF
hold slack, func              +24.4 ps SS, +15.0 ps TT, +9.0 ps  >= 0
                              FF
setup, hold slack, shift      +4.03 ns SS, +9.0 ps FF            >= 0
IR drop                       1.52% VDD (10.6 mV at u_slice_4),  2.0%
                              1.19% VSS (8.35 mV)
power at TT                   331.4 mW (slices 313.7 mW)
cells, routed                 76,711 (8,465 hold buffers)
mutants caught                27 of 30, 19 of 20 in control      26 of 30,
                                                                 14 of 20
lines, branches covered       99.5%, 98.7%                       90%
============================  =================================  ==========

The drc check's unjudged markers rose from 306,123 to 363,145 with the
added straps and vias; none is in a judged rule.

The project's own checks on the same final netlists (``make flat-timing``
and ``make -f scripts/checks.mk NETLIST_STAGE=final check-scan-shift
check-reset-netlist check-read-latency-netlist check-slvt power-activity
check-power-ratio``) all passed:

=====================  ====================================================
Check                  Figures
=====================  ====================================================
flat timing            func setup +12.5 ps SS (in a slice; +19.3 ps in the
                       top, +60.9 ps across slice edges), +184.4 ps FF;
                       hold +6.1 ps SS, +8.7 ps FF; shift setup +4.03 ns
scan shift             16 chains of 4,562 or 4,563 flops flushed from X
reset from X           no control output unknown after reset
read latency           6 cycles for all 64 slice and bank pairs
SLVT share             slice 4.2%, top 5.5%
idle power ratio       3.02% (3.878 against 128.451 mW, standard cells)
=====================  ====================================================

Survivors of the top's mutation check are those of earlier runs: 16, 21,
25 and 97 (``top-signoff.rst``). Number 16 is now proved to change no
output of the bridge by ``tests/formal/prove_bridge.py``, outside the
sign-off command.

The same in a clean clone
-------------------------

``make signoff SIGNOFF_THREADS=10`` in a clean clone of ``7d6a51d``, with an
empty build folder, beside a CI run, about 1 hour 50 minutes. Both levels'
GDS files came out with the same checksums as those judged above (slice
``b271528b...``, top ``10f35864...``), and both runs compared their figures
with ``runs/signoff.csv``::

  SIGNOFF PASS osd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  PASS  drc          3 of 3 items passed, 2750 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS gazipur_osd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  check_flat_timing PASS       (func setup +12.5 ps SS, hold +6.1 ps SS, +8.7 ps FF)
  check_scan_shift PASS
  check_reset PASS
  check_read_latency PASS      (6 cycles)
  check_slvt PASS              (slice 4.2%, top 5.5%)
  check_power_ratio PASS       (3.02%)
  signoff/pending: no rows

CI (``.ci/run``, 12 steps) passed in another clean clone of ``7d6a51d`` with
an empty ``HOME``.
