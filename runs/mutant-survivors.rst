Surviving mutants: probes and lock-step proofs
==============================================

Sign-off's mutation runs left seven survivors: slice 12 (accumulator copy
A's write clock inverted at the macro), 13 (``lane_active`` stuck at 1), 32
(the edge stepper writing back a retired edge); top 16 (``psel_q`` reset
value), 21 (slice 0's pass-0 write-back flag), 25 and 97 (clock gates held
open). Each is answered below, from the specification and not from the
mutant's line. None of this changes sign-off's count: its benches may not
reach inside the design, so it still counts every one of them as a survivor.

Clock gates and register file clocks (slice 12, 13; top 25, 97)
---------------------------------------------------------------

A gate held open, or a register file written on the wrong edge, changes no
output. ``make -f tb/probes.mk probes-bad`` binds probes into every clock gate
cell and register file, with the idle run of ``osd_tb`` and the idle end of
the slice testbench requiring no gated clock edge while idle. Run at
``53c8231`` on the RTL: the eight top runs and two slice seeds passed with
111 gates and 32 files probed (7 and 4 in the slice); the bad inputs
``lane_gate_open``, ``blend_busy``, ``accum_write_clock`` and
``edge_list_mask`` each failed with the probe's message (``tb/README.rst``,
section *Probes*). The bad inputs stand for these survivors' kind of change;
the mutants themselves were not rerun with the probes.

Pass-0 flag and retired edges (top 21, slice 32)
------------------------------------------------

``tests/formal/prove_lane.py`` runs a changed copy of the lane's issue or
edge stage beside the design's, in lock step on free inputs, and proves by
k-induction that no output of the changed copy differs and that no entry it
leaves different is read before it is written again. Run on this machine
(about 1 s a case)::

  pass0_flag_high     PASS, PASS expected   (survivor 21)
  retired_written     PASS, PASS expected   (survivor 32)
  pass0_flag_low      FAIL, FAIL expected   (control)
  pass0_not_written   FAIL, FAIL expected   (control)

Both survivors change no output of the lane; the controls, which do, are
told apart.

Survivors of the slice with the top's bench alone (slice 20, 104, 107)
----------------------------------------------------------------------

At release the slice's check with the top's bench alone also left 20 (bit 8
of carry entry 122 read as 0 by engine B) and control mutants 104 and 107
(the sequencer's ``last_arrived`` and ``label_box``). The slice's own
testbench, which sign-off runs as an extra bench, caught all three.

- 20 is now caught by the top's bench. The run ``short_edges`` sends labels
  of short bars over every carry entry, each split after its first
  subscanline so that each engine adds alone to an entry holding a share
  (``short-edges-run.rst``). With it the slice scores 90.0% all and 90.0%
  control with the top's bench alone, and 90.0% and 100% with its own
  testbench as well.
- 104 and 107 act only on beat timings that the top's intake never sends to
  a lane: a beat while the lane clears, or between a label's last beat and 9
  clocks after its end. ``label-gap-probe.rst`` gives the argument from the
  RTL, and a label probe in every slice of the top checks it in each run of
  the probe check, with two bad inputs of the intake that it catches. No
  test of the top's bench can catch them, and sign-off still counts them.

Not done
--------

- ``psel_q`` (top 16): its earlier proof stands (``tests/formal/prove_bridge.py``).
- The probes were not run on the mutants themselves, only on bad inputs of
  their kind.
- The argument for 104 and 107 is not a formal proof.
