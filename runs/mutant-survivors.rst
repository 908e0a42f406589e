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

Release 1.1 (top)
-----------------

The top's mutation check on the release 1.1 RTL, with the bench of release
1.0 plus the run ``slow_pclk``, scored 90.0% all (27 of 30) and 90.0% control
(18 of 20) (``signoff run signoff/gazipur_osd_1_1.toml --only
lock,design,bench,mutants,coverage``, at ``d98ca82``). Survivors: 16
(``psel_q``'s reset value), 21 and 25 as in release 1.0, 97 in the new logic
(``reset_seen`` stuck at 0 in the bridge's ``cut``, so the bridge never
holds a level it saw) and 98 (the blend stage's ``busy`` held, release 1.0's
97). Mutant numbers follow the RTL, so they moved with the change.

The bridge's unit testbench catches a bridge that never sets ``cut``
(``eco/release-1.1/bad/bridge_no_cut.patch``) at every period, but as an
extra bench it could not catch 97: the mutation check plants its mutants in
the flattened top, which a unit bench of the bridge never runs. The top's
bench now has a model of the core reset level as the bridge sees it, from
the ports, and checks every PREADY against it in the runs ``slow_pclk`` and
``level_fall`` (a write set up at each ``pclk`` cycle while the level falls).
In the top's record run (``89cbf66``) it catches 97, and 16 too, both in the
run ``level_fall``. The score is then 28 of 30 all and 19 of 20 control,
with survivors 21, 25 and 98, which the probes and proofs above answer.

Why the sign-off's mutant 16 fails ``level_fall`` was not traced. The proof
of ``tests/formal/prove_bridge.py`` on release 1.1's bridge, with the level
fed through the top's synchronizer that the same APB reset clears, shows
that changing the line ``psel_q <= 1'b0;`` under reset to ``1'b1`` changes no
output of the bridge from a start of zeros. Without that synchronizer the
same proof fails, since ``cut`` then sees ``psel_q`` high together with a
level high out of reset. The mutation check's change to that line may not be
the proof's change, or the bench's random start may reach a state that the
proof's start of zeros does not.
