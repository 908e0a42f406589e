Early sign-off of the constraints
=================================

The early run of the sign-off (constraints and taps on the placed DEF,
ideal clocks) was tried on both levels with the project's configurations.
At the top a copy of the configuration named the slice's typical view as
well, which the run asks for; ``abstract-slice`` now writes it
(``osd_slice_typical.lib``) beside the slow and fast ones.

The first slice run failed two items of our own::

  fail derate/func: fakeram_256x64 -early -cell_check, ...: the derate helps, by 10%
  fail uncertainty/func: core_clk setup: 0.026664 ns (above 0 and at least 0.0267)

The memories' early check derate was 0.90, which shrinks their hold
requirement; it is now 1.10, so a bank asks 55 ps of hold for its 50. The
setup uncertainty, 3% of 888.8 ps, is now rounded up to the tenth of a ps
(26.7 ps) at both levels. Neither change moved the slice's placed timing
beyond the run-to-run noise (WNS 40.3 to 40.8 ps).

================== ====== ========== ========== ============ =====================
Level              Lock   Placement  Exceptions Constrained  SDC
================== ====== ========== ========== ============ =====================
``osd_slice``      pass   pass       pass       pass         12 of 20 items
``gazipur_osd``    pass   pass       pass       pass         13 of 21 items
================== ====== ========== ========== ============ =====================

What still fails is that the configurations give no ``[[timing.port]]``
entry for the ports that the locked limits leave open: all slice ports
(60% of the period outside in ``func``, 10% for the scan ports; 6 ns and
3 ns in ``shift``; driver BUFx4_ASAP7_75t_R, 2 fF), and at the top the
scan ports (444 ps in ``func``, 5 ns in ``shift``), the functional ports in
``shift`` (3 ns), every driver, and the loads of the specification. The
multicycle paths on the scan ports are reported as in need of the
project's own argument, which stands in the constraints' comments.
