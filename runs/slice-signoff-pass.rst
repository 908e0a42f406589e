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


A first beat during rendering
-----------------------------

The slice's testbench now sends one first beat while the lane renders the
last lines of a label, after that label's last beat. The interface says the
beat is lost with one ``lane_overflow`` pulse; the testbench checks that
pulse, the label in progress word by word, and a later label. It catches
number 104, whose lane never lets ``lane_busy`` fall after such a beat
("lane_busy did not fall", "32 words never written").

The whole run of ``make signoff`` in a clean clone of ``77778da``, on a
slice rebuilt to the same DEF and netlist, passed again with the record
compared::

  PASS  mutants      2 of 2 items passed, 969 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
        note: survivor 12 (all): rtl/lib/osd_rf_128x64.sv:12: u_lane.u_accum_a.clk inverted at pin wclk of u_lane.u_accum_rf_a.u_macro
        note: survivor 13 (all): rtl/slice/osd_lane.sv:363: u_lane.lane_active stuck at 1
        note: survivor 32 (all): rtl/slice/osd_edge_stepper.sv:130: u_lane.u_edge_stepper.keep stuck at 1 in 's1_edge && keep', in the logic of u_lane.u_edge_stepper.wb_valid
        note: control: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS osd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

With both benches 27 of 30 and 20 of 20 are caught. For 12 and 32, the slice
was run beside a mutated copy with every output compared in every clock,
over about 360 labels of up to 400 segments with overflows and resets, in a
harness kept outside the project, and no difference showed. By our reading,
forwarding already keeps any read from the word written in the same clock,
so copy A's early write only differs while the lane's clock is stopped
with its last clear writes pending, and those complete before any read; and
an edge written back after it retires is overwritten before it is read or
lies past the count. Neither is proved. Number 13 changes power only.
