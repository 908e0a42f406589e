Release 1.1
===========

Release 1.1 is an ECO on the frozen release 1.0 (tag ``v1.0``): the fix of the
slow-``pclk`` reset fault, finding C-2 of the *Design review*, and the input
ports closed from the fall of ``rst_n``, so that no beat is taken and then
lost by a core reset. The sources in
``rtl/`` and ``tb/`` stay as release 1.0 built them, so that ``make`` rebuilds
its database. The change lives here:

=======================  =========================================================
file                     contents
=======================  =========================================================
``rtl.patch``            the RTL change: reset control, bridge, register file,
                         intake, compositor and its input buffer, top
``tb.patch``             the bridge testbench's ``+test=limits``, the top
                         testbench's ``+pclk_ns``, its reset level model and port
                         checks and the runs ``slow_pclk``, ``level_fall`` and
                         ``reset_ports``, and the intake unit testbench's closed
                         port test
``eco.tcl``              the same change as a netlist edit of release 1.0's final
                         top, with the scan links of the new registers
``xor-windows.txt``      the 10 um windows of the die where the ECO may change
                         the top's GDS
``bad/``                 copies of the C-2 change with one part taken out, which
                         the bridge testbench must catch
=======================  =========================================================

``make eco-sources`` applies both patches to a copy in ``build/eco_1_1/src``,
and ``make final-top`` builds release 1.0's top, checks it against release
1.0's digests (``flow/gazipur_osd/release_1_0.sha256``), runs ``eco.tcl`` on
its final database and the final steps of the flow on the result. The sign-off
configuration of release 1.1 is ``signoff/gazipur_osd_1_1.toml``, with the
limits of release 1.0 and a ``[frozen]`` table against its layout.
