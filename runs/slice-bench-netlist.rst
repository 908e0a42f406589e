Slice testbench on the final netlist
====================================

The slice's own testbench (``tb/unit/osd_slice_tb.sv``) ends with the slice
idle for 500 clocks, with no label, no credit out and no bank traffic, and
requires ``scan_out`` to stand still with ``scan_en`` at 0. In the RTL both
scan outputs are tied low, so the requirement holds trivially there. In the
final netlist each scan output is the ``QN`` of the last flop of its chain,
through a port buffer:

=====  ==========================================  ======================
Chain  Last flop                                   Clock
=====  ==========================================  ======================
0      ``buffer_data[0][12]`` (bank-write buffer)  behind ``u_bank_gate``
1      ``u_lane.u_writer.packed_levels[11]``       behind ``u_lane_gate``
=====  ==========================================  ======================

Until now the bench had only run on the RTL. We ran it on the final slice
netlist of the release layouts at commit ``2c9acdf``, with the new target of
``scripts/checks.mk``::

    make -f scripts/checks.mk check-slice-bench-netlist NETLIST_STAGE=final

What ran
--------

The netlist is ``build/osd_slice/final.v``, a link to the released layouts'
final slice netlist, md5 ``a25eb45714f4c8ccfab2dd49a81d1035``.
``scripts/check_slice_bench.py`` simulates it in four states with the kit's
cell models, timing checks off (``SIMULATE_NETLIST``), the memory models of
``rtl/macros`` and ``osd_pkg``, from which the bench takes ``SEG_CREDITS``.
The bench reaches the slice through its ports only. Its clock gate and
register file probes bind by cell and macro name, so the target binds them on
the netlist as well, and the idle window then also checks that none of the 7
clock gates gives an edge.

The bench compares ``scan_out`` with ``!==``, which lets an output that sits
at X through the whole window pass. The check therefore binds a small watch
into the bench (``tb/checks/osd_slice_tb_scan_watch.sv``). It counts each scan
output's toggles over the run and fails the check if ``scan_out`` is unknown
in any clock of the idle window.

Results
-------

==============  =============  =====  ================  ======  ====================
Run             Source         Seeds  Probes bound      Result  Time
==============  =============  =====  ================  ======  ====================
netlist, plain  final netlist  1, 2   none              PASS    12 s (6 s and 5 s
                                                                simulated)
netlist         final netlist  1, 2   7 clock gates,    PASS    31 s (20 s and 11 s)
                                      4 register files
RTL             RTL            1, 2   7 clock gates,    PASS    2 s (1 s each)
                                      4 register files
bad inputs      two netlist    1      none              both    15 s
                copies                                  caught
==============  =============  =====  ================  ======  ====================

The runs were ``check-slice-bench-netlist NETLIST_STAGE=final``, once with
``SLICE_BENCH_FLAGS="--seed 1 --seed 2"`` (plain) and once as the target
stands, then ``check-slice-bench`` and ``slice-bench-bad
NETLIST_STAGE=final``. Times are wall clock at 2 simulator threads, with the
machine loaded by other runs. The whole bench (64,131 clocks for seed 1) took
seconds on the netlist, so no part of it was left out. Seed 1 printed, with
the probes bound::

    slice_bench: seed 1: probes: 7 clock gates, 4 register files
    slice_bench: seed 1: reads 27396, writes 24734, credits 24730, cycles 64131
    slice_bench: seed 1: BENCH PASS
    slice_bench: seed 1: scan watch: toggles over the run: scan_out[0] 3135, scan_out[1] 332
    slice_bench: seed 1: scan watch: idle window 500 clocks, scan_out 11 at its start, unknown in 0 clocks

Apart from the scan watch, every line the bench printed with the probes bound
was the same on the RTL and on the netlist for both seeds: eight label
summaries (for example ``label on box 0: 896 words, 1 overflow pulses``), the
counts of reads, writes and credits, and ``BENCH PASS``. It printed no failure
and no other message.

=================================  ========  =============
Seen at ``scan_out``               RTL       Final netlist
=================================  ========  =============
toggles over the run, seed 1       0 and 0   3,135 and 332
toggles over the run, seed 2       0 and 0   3,300 and 332
value in the idle window           ``00``    ``11``
clocks unknown in the idle window  0         0
=================================  ========  =============

So both chains' last flops are live while the slice works and hold while it
idles, as their clock gates are shut then.

Seen to fail
------------

``make -f scripts/checks.mk slice-bench-bad NETLIST_STAGE=final`` (also run
by ``checks-bad``) makes two copies of the netlist in the build folder with
``tests/fixtures/toggle_scan_out.py``. In both, the port buffer of
``scan_out[0]`` is driven by a new flop on ``clk`` whose D is its own
inverse. In the copy ``toggle`` the flop is reset through ``rst_n`` and
toggles on every clock after it. In the copy ``unknown`` it has no reset, so
``scan_out[0]`` stays X.

=======  ==================================================================
Copy     Printed
=======  ==================================================================
toggle   ``BENCH FAIL cycle 63632: scan_out moved from 11 to 10 while the
         slice was idle``, and 499 more, ``check_slice_bench FAIL``
unknown  ``BENCH PASS``, then ``scan_out unknown in 500 clocks of the idle
         window``, ``check_slice_bench FAIL``
=======  ==================================================================

The second copy passes the bench alone and is caught only by the scan watch.

What it does not show
---------------------

* The run is functional. Timing checks are off and no delays are annotated,
  so the clock tree and the routed wires are not simulated.
* The LVT and SLVT cells are simulated with the RVT models renamed, and the
  memories with the project's behavioural models, not views of the macros.
* Only one idle state is seen, 500 clocks after the final read-back, with
  ``scan_en`` and ``scan_in`` at 0 throughout.
* In the simulator, ``+seed`` changes the bank traffic but not the checked
  labels: seeds 1, 2, 3 and 7 all sent the short-edge label to box 4. The
  label processes draw from their own generators, and ``$urandom(seed)``
  reseeds only the main one.
* The top's netlist and its 16 scan outputs were not run with a bench of
  this kind, and the top's probes have not run on a netlist. Sign-off's
  gate-level check of the slice was not run.
