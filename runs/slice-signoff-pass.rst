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
104   ``last_arrived`` kept when a label ends in the same clock as a new
      label's last beat arrives
107   ``label_box`` never loaded, so a label that arrives while the lane is
      still busy with the last one starts with a stale box
====  ======================================================================

Number 13 changes only power and cannot show at the ports. Numbers 104 and
107 need a new label to reach a lane before it has finished the last one,
which the top's dispatch never does, since it waits for ``lane_busy`` to
fall; only a bench of the slice alone can reach them. Number 32 needs a label
with more edges in all than the 128-entry edge list, so that edges kept past
their end fill it up.
