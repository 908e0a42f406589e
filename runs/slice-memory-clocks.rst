osd_slice: memory clocks on the register tree
==============================================

The slice's clock tree is built for its 7,146 scan flops and 12 plain
synchronizer flops alone. The twelve memories (eight banks, two edge lists,
two accumulators, 16 clock pins) are taken off the clock nets first, so that
the tree builder does not give them an early tree of their own, and are
joined to the register tree once it is built. The tree itself came out at
320 to 327 ps of insertion at SS, with 7.6 ps of skew before derates.

First try: memories on the nearest leaf
---------------------------------------

Each memory clock pin was first connected to the leaf net whose buffer stood
nearest. The leaves had been sized for their clusters of about 45
registers, and a memory pin loads 25 fF (a register file has two), so the
leaves that took a memory became slow, and so did their registers::

  latency at slow
    283.5         network latency buffer_data[0][32]$_DFFE_PP_/CLK
          397.9 network latency u_lane.u_edge_rf_a.u_macro/rclk

The clock slew at the memory pins reached 147 ps. Mean arrivals at SS
spread from 309.6 to 369.9 ps, and hold repair at both corners needed 4,255
buffers.

Fix: a leaf buffer for each memory
----------------------------------

``after_tree.tcl`` now adds a leaf buffer for each memory beside the
nearest leaf of its gate's tree, fed from the same net, and puts the
memory's clock pins on it alone. At first the buffer was a copy of that
leaf's buffer. Together with a rebalancing command of the router's own,
which the flow's scripts cannot use (``tools/README.rst``), the arrivals
closed to 309.0 to 336.6 ps. Without it the copy was too weak where a
register file's two pins hung on a BUFx8: the lane memories were clocked at
370 to 376 ps against a register mean of 338 ps. The buffer is now the
strongest that the tree uses for its leaves (BUFx24), and the memories are
clocked 3 to 16 ps after the register mean.

The same runs also moved the slew aim from a tree option to
``set_max_transition 60 -clock_path`` in ``clock_tree.tcl``. The tree
builder then aims at 46 ps at the registers, not at 60, and the tree came
out at 342.7 to 352.2 ps of insertion as built, about 20 ps more.

================================ ========= ========= ============ ============= =============
Tree, at the clock tree stage    WNS (ps)  Hold (ps) Hold buffers Registers     Memories
================================ ========= ========= ============ ============= =============
memories on the nearest leaf     7.0       0.4       4,255        309.6-369.9   up to 397.9
leaf copy, rebalanced            9.9       10.0      3,439        309.0-336.6   312.3-336.7
leaf copy, not rebalanced        4.1       10.0      3,665        333.8-348.1   338.0-375.7
strongest leaf buffer            13.3      7.8       3,670        333.8-348.0   341.7-354.3
================================ ========= ========= ============ ============= =============

Setup is at SS and hold at FF, on placement estimates with propagated
clocks. Arrivals are the mean of early and late at SS, in ps. In the first
three rows the register range also counts the memory pins, which the
arrival helper of the constraints includes when the router reads them.

After routing the last tree has registers at 318.9 to 336.8 ps (mean
327.7) and memories at 331.1 to 342.8 ps at SS, setup slack 25.8 ps at SS
and hold slack 9.0 ps at FF on extracted wires.

Hold buffers
------------

Hold repair keeps 10 ps of margin at SS and FF. About 3,700 buffers are
added after the tree and some 900 more after global routing. Before the
first repair the worst ends were scan inputs of port registers
(``bank_wr_addr_q[3]$_DFF_P_/SI``, -68.8 ps at FF) and bank data inputs
(``u_bank_3.u_macro/wd_in[36]``), which need 55 ps of hold with their
derates. We did not count the buffers by kind of path.
