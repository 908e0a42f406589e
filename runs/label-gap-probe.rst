Sequencer mutants 104 and 107: label beats at the top
=====================================================

A lane's sequencer starts a label in the clock in which the label's first beat
reaches it, if the lane is neither clearing nor rendering. A beat that comes
while the lane is still busy is remembered in ``label_open``, and the label
then starts from ``label_box`` once the lane is free. ``last_arrived`` is set
by a label's last beat and lets the label end (``label_end``) after its last
line. Sign-off's mutation check of the slice, with the top's bench alone,
leaves two mutants of this logic:

====  ======================================================================
 #    Mutant (the check's own wording)
====  ======================================================================
104   ``osd_lane_sequencer.sv:187``: the value after ``if (label_end) begin``
      stuck at 0 in ``last_arrived <= 1'b1;``
107   ``osd_lane_sequencer.sv:193``: ``beat_valid && (!label_open ||
      label_end)`` stuck at 0, in the logic of ``label_box``
====  ======================================================================

We show from the RTL that the top never produces the beat timings on which
they act, and we check that in every run of the top's bench with a probe.

When the mutants act
--------------------

After Yosys's ``proc``, ``last_arrived`` is a chain of three multiplexers:
``m1 = label_end ? 0 : last_arrived``, then ``m2 = beat_last ? 1 : m1``
(line 187), then ``beat_valid ? m2 : m1``. Mutant 104 holds ``m1`` at 0 at the input of
``m2`` only, so a beat sets ``last_arrived`` to ``beat_last``. It differs from
the RTL only when a beat that is not a last beat reaches a lane whose label
has had its last beat and has not ended (``beat_valid && !beat_last &&
last_arrived && !label_end``). The lane then forgets the last beat and the
label never ends. A last beat in the clock of ``label_end`` is not such a
case, because both give 1 there.

Mutant 107 never loads ``label_box``. The register is read only through
``start_box`` in a ``label_start`` with ``label_open`` set. With the lane
neither clearing nor rendering, ``label_open`` can be set only by a beat that
came during the clear or in the clock of ``label_end`` (the beat's assignment
wins over the end's). So 107 acts only after a beat in one of those two
clocks, and 104 only after a beat while ``last_arrived`` is set, which holds
in every ``label_end`` clock too.

Why the top never produces them
-------------------------------

The argument rests on these relations for one lane, read from
``osd_intake.sv``, ``osd_seg_relay.sv``, ``osd_slice.sv``,
``osd_seg_buffer.sv`` and ``osd_lane_sequencer.sv``. Clock t is the clock in
which a signal has the value.

======================================================  ==============================================
Relation                                                Registers on the way
======================================================  ==============================================
``beat_valid(t) = send_lane(t-3)``                      intake ``seg_valid``, centre relay, slice
                                                        input register ``seg_valid_q``
``busy_q(t) = lane_busy(t-2)``                          slice output register, intake ``busy_q``
a credit given in t is counted by the intake in t+4     lane ``seg_ready``, slice output register,
                                                        intake ``ready_q``, ``lane_credits``
a beat at s gives its credit in s+1 at the earliest     pop or ``empty_taken``, both need the beat
                                                        in the buffer first
======================================================  ==============================================

A lane takes beats only from the label bound to it, because ``lane_open``
implies ``lane_engaged``. Let label A end on lane l and label B be the next one
bound to l, and let the intake release l in clock d (``lane_done_now``).

1. ``done_candidate`` held in d-2, d-1 and d, so the credits were all back in
   d-2. A credit counted by then was given by d-6, so A's last beat reached
   the sequencer at ``s_last <= d-7``.
2. ``busy_q`` was low in d-2, so the sequencer was idle in d-4.
   ``label_open`` stays set from A's first beat to A's ``label_end``, so A
   ended in a clock e with ``s_last < e <= d-5``. The end comes after the last
   beat because ``label_end`` needs ``last_arrived``, which only A's last beat
   sets.
3. l is engaged until d, so B is bound in ``c >= d+1``, and its first beat
   reaches the sequencer in ``c+3 >= d+4 >= e+9``.

Every beat of A thus comes before ``last_arrived`` is set, and no beat comes
between A's last beat and 9 clocks after its ``label_end``. After a reset the
clear keeps ``lane_busy`` high for 128 clocks, and a bind needs ``busy_q``
low, so a first beat comes at least 5 clocks after the clear ends. Beats
still in flight when a reset begins reach the sequencer no later than its
first clock in reset, because the intake and the relay are reset a clock
before it, so none lands in the clear that follows. Neither mutant's
condition can therefore arise at the top. The three-clock count in the
intake is not needed for this. Without it the bound drops from 9 to 7 clocks
(``e <= d-3``), as a run below shows.

The probe
---------

``osd_tb_label_probe`` in ``tb/checks/osd_tb_probes.sv`` is bound into every
``osd_slice`` of the top and reads the sequencer by hierarchical name. On the
free-running clock, while the sequencer is out of reset, it counts a fault for:

- a beat during the clear,
- a beat while ``last_arrived`` is set,
- a beat less than 9 clocks after the last ``label_end`` (0 in that clock),
- a ``label_start`` with ``label_open`` set.

The first two exclude what the mutants act on, the third checks the margin
of the argument, and the fourth checks 107's condition directly. The lane's
own clock stops when it idles, so it cannot count the gap. Each run prints
the smallest gap it saw. The bench fails the run on any fault with
``lane label timing faults``. The slice's own testbench breaks all four rules
on purpose, so the probe is bound in the top's runs only.

Two bad inputs in ``tb/bad`` change the intake. ``intake_bind_busy`` drops
``!busy_q`` from ``idle_lane``, so a label can be bound to a lane that still
clears. ``intake_release_busy`` also drops it from ``done_candidate``, so a
lane that still renders is released and bound again.

Results
-------

``make -f tb/probes.mk probes-bad`` at ``c093411``, on this machine with other
jobs running (load average 15 to 26), took 58.6 s and passed. The same check
before the label probe (the ``tb/`` files of ``21db925``), run right after it,
took 45.3 s, and a second run at ``c093411`` after that took 59.1 s.

========================================  ========  ======================  ==================================
Case                                      Verdict   Smallest gap (clocks)   Label probe faults
========================================  ========  ======================  ==================================
``lanes``                                 PASS      70                      none
``labels18``                              PASS      9                       none
``windows``                               PASS      no beat after an end    none
``resets``                                PASS      9                       none
``backpressure``                          PASS      4,035                   none
``backpressure``, seed 2                  PASS      4,319                   none
``workload``                              PASS      294                     none
``idle``                                  PASS      no beat after an end    none
``intake_bind_busy`` on ``resets``        FAIL      9                       64 beats during the clear,
                                                                            2 starts with ``label_open`` set
``intake_release_busy`` on ``labels18``   FAIL      3                       338 beats after the last beat,
                                                                            4 beats 3 to 8 clocks after an end
========================================  ========  ======================  ==================================

Every top run had 111 gates, 32 files and 8 sequencers probed; both slice
seeds and the earlier bad inputs gave their usual verdicts. ``labels18`` and
``resets`` reach exactly the bound of 9 clocks. Under ``intake_bind_busy`` the
probe's complaint is the run's only error (``66 lane label timing faults, the
first: beat during the clear at 22988.988 ns in
osd_tb.dut.u_slice_0.u_label_probe``). Under ``intake_release_busy`` the
probe's first fault comes at 11.7 us and the bench's own first error at
25.2 us.

A few more runs were made with the same simulator command from a scratch
script in the build folder, which is not kept. The mutants were written as
patches of a copy of ``rtl/`` (104 as ``last_arrived <= beat_last;`` under
``if (beat_valid)``, 107 as ``if (1'b0)``), and so was the intake without its
three-clock count (``lane_done_now = done_candidate``). The slice runs used
seed 1 and had the label probe bound with a report of their own.

==============================  ==========================================================
Run                             Result
==============================  ==========================================================
slice bench, RTL, probe bound   BENCH PASS; 32 probe faults: 14 beats too soon after an
                                end (smallest gap 0), 12 during the clear, 3 after the
                                last beat, 3 starts with ``label_open`` set
slice bench, mutant 104         BENCH FAIL in the lost-beat test: ``lane_busy did not
                                fall``, ``32 words never written``
slice bench, mutant 107         BENCH FAIL from cycle 30392 (``wr_addr X``), the
                                one-beat label of the back-to-back test
top, each mutant                BENCH PASS in ``labels18`` and ``resets``, no probe fault,
                                smallest gap 9
top, no three-clock count       BENCH FAIL on the probe alone in ``labels18`` and
                                ``resets``: 12 and 2 beats 7 clocks after an end,
                                smallest gap 7
==============================  ==========================================================

Mutant 107 falls to the back-to-back test of the slice's bench, but 104
passes that test and falls to the lost-beat test, in which a first beat
reaches the lane on its label's last lines, after the last beat.

What this does not show
-----------------------

- The probe shows that the top's eight runs never reach these states, not
  that no input does. The argument covers every input only as far as it is
  complete. It rests on the relations above, on a lane taking beats only
  from its own label, and on a reset reaching the intake and every slice in
  the same clock. It was not proved formally, and a bounded proof would need
  more than the 128 clocks of the clear.
- The probe reads RTL names and is not bound to a netlist.
- Sign-off still counts 104 and 107 as survivors of the top's bench, since
  its benches bind no probe. The mutation check was not run again.
