osd_slice: sign-off passes
==========================

With the slice's bench set to all eight runs of the top's testbench (the
slice is tested where it stands, as ``dut.u_slice_0``), the mutation check
caught 26 of 30 mutants over all modules and 18 of 20 in control logic, so
the pending row for it was removed. The layout is that of
``slice-routed-signoff.rst`` (``4b22b89`` with the fixes of ``5cd5735``);
nothing in the slice's RTL, constraints or flow has changed since. The whole
run, with ``--record``, took 33 minutes at 6 jobs::

  signoff run signoff/osd_slice.toml --record -j 6

  PASS  slack        36 of 36 items passed, 242 s
  PASS  clocks       10 of 10 items passed, 1478 s
  PASS  ir           2 of 2 items passed, 1651 s
  PASS  drc          3 of 3 items passed, 1727 s
  PASS  gatesim      16 of 16 items passed, 1814 s
  PASS  mutants      2 of 2 items passed, 1961 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS osd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Survivors
---------

Six mutants still survive every run. They are listed here, since each one
asks for a better test that has not been written yet.

====  ======================================================================
 #    Mutant
====  ======================================================================
12    accumulator copy A's write clock inverted at the memory
13    the lane's clock-gate enable ``lane_active`` held at 1 (power only)
20    one carry-store entry stuck at 0 in the read into engine B
32    the edge stepper writes back an edge that has just retired
104   in the sequencer, the value after ``if (label_end)`` stuck at 0 in
      ``last_arrived <= 1'b1`` (the check's own wording)
107   ``label_box`` never loaded from the first beat of a label
====  ======================================================================

Number 13 changes only power and cannot show at the ports. By our reading of
the sequencer, not tested, ``label_box`` is only used when a label's first
beat reaches a lane that is still busy with the last label, which the top's
dispatch avoids by waiting for ``lane_busy`` to fall, so numbers 104 and 107
may need a bench of the slice alone. Number 32 might show with a label that
has more edges in all than the 128-entry edge list, so that edges kept past
their end fill it up.

The slice's own testbench
-------------------------

The slice's unit testbench (``tb/unit/osd_slice_tb.sv``) now checks every
label's words and addresses against its own reference of the lane, and
sends labels that the top's bench never does: 171 to 195 short edges in one
label, labels whose first beat reaches the lane in the clock in which the
last one ends, and a label during the clear after a reset. It is listed as
an extra bench of the slice, which counts for the coverage and mutation
checks but not at a release. Those two checks were run again with it, on a
scratch copy of the configuration::

  signoff run build/signoff/slice_extra.toml --only mutants,coverage -j 3

  PASS  coverage     3 of 3 items passed, 114 s
        note: lines: 99.4% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed, 392 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
        note: control: 90.0% by the design's own bench alone, which is what binds at a release

With both benches 27 of 30 and 19 of 20 are caught: numbers 20 and 107
fall, and 12, 13, 32 and 104 survive. The whole run above was made before
the extra bench was listed.

Whole run with the extra bench
------------------------------

The slice's layout was built again when the tool settings changed, to the
same DEF and netlist but a GDS with new bytes, so the whole run was repeated
on it, with the extra bench listed. It passed again, now with the figures
compared against ``runs/signoff.csv``::

  signoff run signoff/osd_slice.toml -j 8

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS osd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

A clean clone of ``a586b23`` gave the same verdict through ``make signoff``.

