gazipur-osd release 1.1
=======================

Release 1.1 is release 1.0's hard block ``gazipur_osd`` with two faults
fixed. Release 1.0 needed a ``pclk`` of 20 ns or less (finding C-2 of the
*Design review*), because its APB bridge could see the shortest core reset
late, or not at all, through a plain two-flop synchronizer of the reset
level. A write could then land behind a PSLVERR, an access that began inside
the reset could end with OKAY, or an access could wait for an acknowledge
that never came. Release 1.1 removes the limit: for any ``pclk`` period from
10 ns up, at any phase against ``clk``, an APB access that overlaps a core
reset either completes before it with OKAY and its effect, or ends with
PSLVERR and has no effect (*gazipur-osd specification*, section *Resets*).

Release 1.0 also took beats at ``seg_tready`` and ``vin_ready`` for three
``clk`` edges after ``rst_n`` fell, and the reset then lost them. After a
short pulse the first beat of a label offered at once was lost and the rest
dropped as strays. Release 1.1 holds both readies at 0 from the fall of
``rst_n`` until the spine leaves reset, so a beat offered meanwhile waits.

Both fixes are a functional ECO on release 1.0's routed top. The slices,
their GDS and their views are release 1.0's. The chip team receives the same
kinds of files as for release 1.0, written again by ``make handoff``
(*gazipur-osd integration notes*, section *Hand-off views*). The top's LEF is
byte for byte release 1.0's. Two limits of use are new in the documents,
although release 1.0 had them too: ``clk`` must run at least twice as fast as
``pclk``, and the block's APB bounds in ``pclk`` cycles hold at that ratio
(*gazipur-osd integration notes*, section *Clocks*).

Release 1.1 is tag ``v1.1`` at commit ``a99dd33``: slice GDS md5
``1412287e...`` (release 1.0's), top GDS ``7af7cfff...``. ``make signoff``
with the release bars passed at both levels in a clone of that commit whose
build folder started empty.


The change
----------

The core keeps its reset level up for the APB domain until a copy of it has
come back from the ``pclk`` side (``apb_reset_flag`` and ``apb_reset_pend``
in ``osd_reset_ctrl``). The copy goes back from a ``pclk`` flop behind the
bridge's own registers (``apb_reset_echo``) through two ``clk`` flops
(``u_apb_reset_seen``). While the flag or a pending rise is up, the register
file takes no request from the bridge, and the bridge ends with PSLVERR every
access in which it saw the level (``cut`` in ``osd_apb_bridge``). The core
never waits for ``pclk``, so a stopped ``pclk`` or ``presetn`` held low
never holds the video path or the lanes in reset.

The reset control also drives ``ports_open``, the reset synchronizer's
output and not the stretch register, which falls through the synchronizer's
asynchronous clear as soon as ``rst_n`` falls. Both readies, and the intake's
and the video input's acceptance, are ANDed with it. So ``seg_tready`` and
``vin_ready`` no longer come straight from a flop.

The RTL change is ``eco/release-1.1/rtl.patch`` against release 1.0's
frozen RTL, which stays in ``rtl/``. ``make`` rebuilds release 1.0's top,
checks it against release 1.0's digests, and runs ``eco/release-1.1/eco.tcl``
on its routed database: 26 cells added (six scan flops and 20 gates), three
inverters removed, 19 nets rewired and 20 routed again, no placed cell moved,
and fill laid again. The six new flops are on scan chains 6 and 15, in the
segments of their clocks. A layout XOR of the two top GDS files finds 29
windows of 10 um that differ, all at the spine's southern end. The change
record is *Release 1.1 ECO on the routed top* (``runs/eco-release-1.1.rst``).


Verdicts
--------

``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--release`` from a
clean clone of ``a99dd33``, 93 minutes:

- ``osd_slice``: **SIGNOFF PASS**, 29 checks passed, 5 not applicable
  (frozen, antenna, rebuilt, levels, faults). The slice is release 1.0's, and
  every figure equals its record.
- ``gazipur_osd`` 1.1: **SIGNOFF PASS**, 31 checks passed, 3 not applicable
  (antenna, rebuilt, faults). Every figure equals the record of its
  ``--record`` run at ``bb9042c``.
- The project's own checks on the 1.1 final netlists passed: flat timing,
  scan shift, reset from X, read latency, the slice's own testbench, SLVT
  share and the idle power ratio (2.87%). ``signoff/pending`` has no rows.

The run record is *Sign-off of release 1.1* (``runs/release-1.1.rst``).


Tests of the fixes
------------------

==================================================  ==========================  ==========================
Test                                                Without the fix             Release 1.1
==================================================  ==========================  ==========================
Bridge bench, ``+test=limits``, ``pclk`` of 10,     fails at every period on    passes at every period,
15, 20, 22, 30, 50, 100 and 1,000 ns                release 1.0's RTL (104 to   also with 1.8 ns of skew
                                                    139 failures a period)      between request and copy
Five bad copies of the C-2 change (in               n/a                         each fails at one period
``eco/release-1.1/bad``)                                                        or more
Top bench, ``+test=slow_pclk`` (``pclk`` 1,000 ns)  n/a (not in 1.0's bench)    passes
and ``+test=level_fall`` (22 ns), checked against
a model of the reset level
Top bench, ``+test=reset_ports``: core resets in    fails at the first edge     passes
mid-traffic, second falls in the stretch, pulses    after a fall, and on
of 1 to 600 ps followed by a label                  copies gated by one term
                                                    only
Intake and compositor unit benches, beats offered   fail on copies without      pass
at a closed port                                    the units' gating
==================================================  ==========================  ==========================

The bridge bench's runs are those of ``scripts/check_apb_limits.py``
(``runs/apb-limits-1.1.txt``), which CI runs. The top bench's runs are part of
every sign-off run of the top.


Figures
-------

Release 1.1's top against release 1.0's, from sign-off's release runs (1.1's
repeated its record run at ``bb9042c``):

==========================================  ==================  ==================
Figure                                      1.0                 1.1
==========================================  ==================  ==================
``func`` setup at SS, TT, FF (ps)           +18.0, +119.1,      +17.9, +116.2,
                                            +168.1              +166.2
``func`` hold at SS, TT, FF (ps)            +32.8, +19.0,       +32.8, +19.0,
                                            +10.2               +10.2
``shift`` setup at SS (ns)                  +4.06               +4.06
flat ``func`` setup SS / hold FF (ps)       +25.5 / +9.6        +11.7 / +9.6
cells placed                                72,588              72,611
cells at synthesis                          50,967              50,834
mutants caught, all / control               90% / 95%           93.3% / 95.0%
lines / branches covered                    99.5% / 98.7%       99.5% / 98.7%
power at TT on the workload (mW)            330.75              330.76
drop on VDD / VSS                           1.52% / 1.19%       1.52% / 1.19%
idle power against the workload             2.86%               2.87%
==========================================  ==================  ==================

The slice's figures are release 1.0's (*gazipur-osd release 1.0*, section
*Figures*).


Open items
----------

The README's list of open items is the full one. Release 1.1 adds these:

* The project's own positive equivalence proof of the 1.1 netlist did not
  decide. Sign-off's ``equiv`` and ``rtl`` checks passed.
* The path from ``rst_n`` through the reset synchronizer's clear to the two
  readies is not a constrained path (361 and 377 ps at SS).
* The intake's and the video input's own gating of their acceptance is
  checked by their unit testbenches only, since the top's ports cannot show
  it.
* The empty net ``_052876_`` stays in the top's database.
* In a four-state simulation from X, the two resets must be asserted
  together once at power-up (finding E-2).
* DRC: the slice's draws checked 162 of its 228 windows (71.1%), the top's
  1,262 of 2,295 (55.0%) for 1.1, counting release 1.0's draws only more
  than 30 um from the ECO's changes (``runs/drc-windows.txt``).
