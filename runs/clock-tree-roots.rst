Clock trees: the top's 45 ps traced, two roots, LVT cells, hold off the global routes
=====================================================================================

Why
---

After the scan reorder (``f145777``) the top's registers sat about 45 ps
later in their tree than before (616 ps against 576 ps mean at SS), and
8,465 of the top's 76,711 routed cells were hold buffers, 5,991 of them on
data inputs. Both were traced on the databases, with a tree walk from the
clock port that lists each tree cell, its place, its fanout and its arrival
at SS.

Where the 45 ps came from
-------------------------

The slice's views were not the cause. The slice of ``49b1b0a`` was built
again in a scratch checkout and its views written; their
``min_clock_tree_path`` and ``max_clock_tree_path`` tables agree with those of
the reordered slice to 0.5 ps at SS and FF (for example 320.1 against 319.7
ps at the smallest slew, late, SS).

The top's tree was. Its builder balances the top's registers against the
slice clock pins plus the views' insertion, so everything follows the slice
pins. The top of ``49b1b0a``, built again to its tree stage, reached the
slice pins from leaves of the third level (231 to 244 ps) and had them at
258 to 278 ps. The top of ``f145777`` hung them one level deeper, behind
buffers at 227 ps that also fed register clusters, and had them at 303 to
310 ps; its registers followed, 622.7 ps against 576.6 ps at the tree stage.
The clock port had also moved 15 um with the pin placement. The clock report
(``runs/clock-report.rst``) came to the same split from its own tables.

Why the short paths between leaves took buffers
-----------------------------------------------

The same walk showed how the tree met the slices' insertion. The registers
need about 300 ps more than the shortest way to them, and the builder put
that delay into each branch below splits at 110 to 230 ps: the
compositor's main clock gate sat at 230 ps, behind a split at 167 ps, while
the crossbar's gate was reached through five buffers at one spot (229 to
445 ps). Two registers on different branches then share only the first
110 to 230 ps of their clock paths, and the derates of 5% early and late
apply to everything after the split: about 45 ps at SS and 25 ps at FF
on the longest branches, which hold repair paid for on paths as short as
one gate. The global route's estimate added to it: it read 54 ps of skew
at SS where the routed tree had 31 ps, and hold repair there added 2,820 of
the 8,465 buffers.

What changed
------------

Three changes, each at one of these causes, in ``81e9325``, ``30e2483`` and
``6a7f096``:

* The top's tree has two roots beside the clock port
  (``flow/gazipur_osd/clock_tree.tcl``): ``clk_slices_root`` drives the
  eight slice clock pins and ``clk_core_root`` every other sink. The
  builder balances the two once, near the port, so the registers' padding
  lies above their first split, and the slices get the shortest way.
* Both trees are built from LVT buffers, the flops' flavour, which the
  tree builder had left for RVT ones (``set_cts_config -buf_list``). The
  slice's memory leaf buffers are the strongest of that list.
* The global-route step of the top repairs design rules and setup but not
  hold (``flow/gazipur_osd/global_route.tcl``); hold is repaired after the
  tree and on extracted wires in the ECO, with the same 5 ps margin as
  before. A first try that skipped all repair on global routes left the
  slew repairs to the ECO, whose round was then undone for a setup loss in
  one rebuild; that was dropped. The repair after the tree takes the flow's
  buffer off ``rst_n``, so a buffer is put back after it, on the port's own
  net (``flow/port_buffers.tcl``).

Tries, in order, on the same synthesis and placement (flow's stage
reports, SS setup and FF hold in ps):

==================================================  ===========  ==========  ===================
Try                                                 tree hold    routed      routed setup / hold
                                                    buffers      hold bufs
==================================================  ===========  ==========  ===================
as built at ``e40ec66``                             5,628        8,465       +20.5 / +10.0
slices behind a root of their own                   4,177        not routed
slices and top sinks behind two roots               3,868        not routed
the same with LVT tree cells                        3,290        not routed
the same, slice with LVT tree cells too             2,610        6,434       +34.2 / +8.9
the same, no repair on global routes                2,473        3,663       +10.0 / +11.2
setup and design rules on global routes, not hold   2,473        3,960       +28.1 / +10.1
==================================================  ===========  ==========  ===================

Before and after
----------------

Flow reports, layouts of ``e40ec66`` against those of ``6a7f096``; the idle
ratio from ``scripts/power_ratio.py`` on the routed netlists with their trees
(``make -f scripts/checks.mk NETLIST_STAGE=final power-activity
check-power-ratio``, workload and idle runs):

================================  =====================  =====================
Figure                            before                 after
================================  =====================  =====================
slice insertion, SS mean          302.7 ps               240.7 ps
slice hold buffers                3,454                  2,979
slice routed cells                34,947                 34,361
slice setup SS / hold FF          +23.7 / +11.1 ps       +33.7 / +9.2 ps
top insertion, SS mean            615.7 ps               451.7 ps
top slice clock pins, SS          296.0 to 301.0 ps      216.1 to 221.0 ps
top hold buffers                  8,465                  3,960
  on data inputs                  5,991                  2,604
  on scan inputs                  1,218                  724
  other                           1,256                  629
top routed cells                  76,711                 72,588
top setup SS / hold FF            +20.5 / +10.0 ps       +28.1 / +10.1 ps
idle / full-load power, TT        3.878 / 128.451 mW     3.646 / 127.305 mW
  (standard cells)                (3.02%)                (2.86%)
================================  =====================  =====================

The project's clock report (``make clock-report``) on the two sets of
layouts, func mode, mean arrivals midway between early and late:

================================================  ==============  ==============
Group                                             before          after
================================================  ==============  ==============
slice alone, registers, SS / FF                   302.7 / 165.3   240.7 / 142.1
top, registers, SS / FF                           615.7 / 342.1   451.7 / 275.4
top, skew of its registers, SS / FF               30.7 / 30.2     31.9 / 27.1
top, slice clock pins, SS                         298.0           218.9
flat, slices' registers less the top's, SS / FF   -19.0 / -2.8    -5.8 / +5.0
================================================  ==============  ==============

Flat timing of the final netlists (``make flat-timing``) at ``6a7f096``:
func setup +25.5 ps at SS, hold +17.1 ps at SS and +9.6 ps at FF; shift
setup +4.00 ns, hold as func.

What was not done
-----------------

The builder still pads the branches of the smaller clock gates against the
compositor's main gate below the first split, and the global-route step's
design-rule repair adds about 10,000 buffers that were not traced.

Sign-off of these layouts
-------------------------

The slice's whole sign-off run on this slice (GDS md5 ``1412287e...``) ended
in SIGNOFF PASS with 29 checks passed, the die_area_um2 goal among them
(21,768 um2): setup +36.5 ps, hold +10.8 ps, power 39.165 mW. It ran without
``--record``, with testbench edits in the work tree that were not yet
committed (the probes of ``tb/README.rst``, which sign-off does not compile,
and the slice testbench's idle end), so its figures are not in
``runs/signoff.csv``.

The top's whole sign-off run on the layouts of ``6a7f096`` (GDS md5
``43c38867...``) passed every check up to and including mutants (survivors
16, 21, 25 and 97), and was stopped in drc when its machine was shut down.
It gave no verdict, and the top is not signed off on these layouts.

Both GDS were built again from an empty build folder on another machine at
six threads, and came out with the same md5 sums.
