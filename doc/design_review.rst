Design review
=============

The plan was reviewed before any design work, against the requirements
alone. Each finding below has a failing case worked through the plan, and the
specification carries the fix. Testbench runs are named by their plusarg
(``+test=lanes`` and so on), and the unit benches are in ``tb/unit``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One in-order stream fed every lane, so a long label or a ninth label
       waiting for a lane stopped the stream for good, and so did a 129th live
       edge.
     - serious
     - Labels interleave by TDEST, at most eight are open, a first beat that
       finds all lanes on open labels is dropped with its label, and a segment
       past 128 live edges is dropped. Each sets a flag.
     - runs ``labels18`` (18 labels back to back, interleaved, a ninth open
       label) and ``lanes`` (case ``live_129``), each with a watchdog,
       ``osd_intake_tb.sv``
   * - DR-2
     - Box choice ignored the window tag, so a label in a front window was
       lost where two boxes of different windows overlapped.
     - serious
     - Each pixel takes the lowest enabled box that covers it and whose window
       equals its tag. The compositor fetches each box's next word ahead and
       stalls the video where reads do not fit.
     - run ``windows``, ``osd_compositor_tb.sv``
   * - DR-3
     - Both engines carried into one carry entry in one clock, one share was
       lost and coverage streaked to the end of the line.
     - moderate
     - The carry store adds both shares at once.
     - run ``lanes`` (case ``apex``), ``osd_lane_tb.sv`` (directed and random
       labels against the model)
   * - DR-4
     - Partial sums survived a core reset, and the copies held random data
       after power-up.
     - moderate
     - After a core reset each lane clears both accumulator copies and the
       carry store before it takes segments.
     - run ``resets``, ``osd_lane_tb.sv`` (test ``reset``), the sign-off
       netlist runs from random and all-ones starts
   * - DR-5
     - Two same-direction contours sharing an edge gave coverage 1.0 where
       the nonzero rule gives 0.5.
     - moderate
     - The rule is stated as ``min(|S|, 1)``, and outlines must be flattened
       without overlaps.
     - reference model case ``overlap``, run ``lanes``
   * - DR-6
     - Clock gates stayed shut through the synchronous reset, so the register
       file kept a box enabled.
     - serious
     - Every gate is open while the core reset is asserted, which lasts at
       least 40 core clocks.
     - four-state reset simulation, run ``resets`` (core reset alone, every
       register read back), ``osd_apb_tb.sv``
   * - DR-7
     - A short core reset during an APB write answered PSLVERR and then wrote
       the register anyway, and ``presetn`` let the core sample half-changed
       address and data.
     - serious
     - The core takes a request only after it has seen the request low, and
       the bridge's address, data and direction load only while request and
       acknowledge are both low.
     - run ``resets`` (``rst_n`` pulses of 1, 20 and 2,000 cycles,
       ``presetn`` at several phases, an access in the first cycle after
       each), ``osd_apb_tb.sv`` (pulses at 16 phases of a write,
       ``presetn`` at 24)
   * - DR-8
     - A slow old label for a box could finish after its replacement and
       overwrite it, and after a core reset the tail of a label bound as a new
       one.
     - serious
     - A box is held until its lane is released, and a first beat for a held
       box waits. Stray beats after a reset are handled by per-box state (L-1
       below).
     - runs ``labels18`` (relabel a busy box) and ``resets``, with a
       scoreboard of each box, ``osd_intake_tb.sv``
   * - DR-9
     - An edge running 8 pixels in one subscanline puts its coverage at its
       middle, up to 1.6 levels off at the tops of glyphs.
     - moderate
     - None to the structure. The proposed second-difference scheme would
       need a reciprocal per edge and spread rounding along the line. The
       specification states where the split is exact and the error for
       flatter edges.
     - reference model against an exact-area rendering at 0.5, 4, 32 and 500
       pixels a line (``model/README.rst``, section *Accuracy of the two-pixel
       split*)
   * - DR-10
     - Banks of 16.72 x 42 um in two rows of four and four lane memories in
       one column did not fit a 115 um slice.
     - serious
     - Banks in four columns of two in facing pairs with 14 um channels (97 um
       deep), lane memories in two columns of two.
     - floorplan check in CI, early sign-off on the placed slice
   * - DR-11
     - Each engine walked half the edges, so odd N cost 2N + 2 and one edge
       took 4 clocks.
     - serious
     - Each clock one edge is read and both engines make its two crossings of
       the pass, so a pass takes N clocks for any N.
     - run ``lanes`` (N = 1, 2, 3, 63, 64, 127, 128 against the bound),
       ``osd_lane_tb.sv``, the workload's throughput figure
   * - DR-12
     - About 1,160 macro inputs a slice need 50 to 55 ps of hold, some 5,000
       buffers that the plan had not budgeted.
     - moderate
     - Channels sized for the buffers, write masks tied off, macro clock pins
       joined to the register tree after clock tree synthesis.
     - hold-buffer count per slice in the runs table, hold slack at the fast
       corner

A later reading of the plan found five more cases, numbered L-1 to L-5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Case
     - Severity
     - Fix or ruling
     - Covered by
   * - L-1
     - After a core reset in mid-label, the old label's remaining beats
       passed the rule that dropped beats until a TUSER, because the next
       TUSER could belong to another box.
     - serious
     - The intake keeps a state for each box, and a beat without TUSER for a
       box with no open label is dropped with ``drop_stray``.
     - runs ``labels18`` (stray beats after reset) and ``resets``,
       ``osd_intake_tb.sv``
   * - L-2
     - A label restarted before its TLAST waited for its own box, which never
       closed, and blocked the stream for good.
     - serious
     - The intake ends the old label as if TLAST had arrived, sets the lane's
       error flag, and the new label then waits for the old one to finish.
     - run ``resets`` (case ``restart_cut``), ``osd_intake_tb.sv``
   * - L-3
     - The core reset reached the APB domain asynchronously and could change
       PREADY and PSLVERR at any time relative to ``pclk``.
     - serious
     - The internal core reset lasts 40 clocks and reaches ``pclk`` through a
       plain two-flop synchronizer, and the bridge's state and outputs depend
       only on that level and ``pclk`` registers.
     - run ``resets``, ``osd_apb_tb.sv``, the sign-off crossing check
   * - L-4
     - The plan did not say which lines of its box a label writes.
     - moderate
     - Every line of the box, with zero coverage where no edge is live, and
       segments clipped at the last line.
     - run ``lanes`` (case ``clipped``, every word of every box checked),
       ``osd_lane_tb.sv``
   * - L-5
     - The plan did not say when a box register change takes effect.
     - moderate
     - All box registers are copied to an active set on each accepted
       ``vin_sof`` beat.
     - run ``windows``, ``osd_compositor_tb.sv``

Later changes to the plan were reviewed the same way: the 32-entry lane
buffer, ``lane_busy`` falling when the last word leaves the lane, the
register stage of the segment bus, the video output register loaded through a
clock gate, and the 41-clock core reset seen through a plain ``pclk``
synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Case
     - Severity
     - Fix or ruling
     - Covered by
   * - C-1
     - A read of ID with ``rst_n`` falling just after the core had answered
       it: the bridge still saw the old acknowledge and returned the cleared
       read data (0) without PSLVERR.
     - moderate
     - The register file's read data register has no reset, so such a read
       returns the value it read.
     - ``osd_apb_tb.sv`` (reads interrupted at 32 phases)
   * - C-2
     - With ``pclk`` slower than 36 ns both of its edges could miss the
       shortest core reset, and the bridge then waited for an acknowledge
       forever.
     - moderate
     - Release 1.0: ``pclk`` is specified at 100 MHz. A test at the first
       stated limit, 30 ns, found a second fault: the bridge can see the
       shortest core reset two ``pclk`` edges late, after the core has taken
       its next write, which then lands behind a PSLVERR. That test fails at
       22 and 30 ns and passes at 10, 15 and 20 ns, so release 1.0 was
       limited to 20 ns. Release 1.1 fixes the cause: the core keeps the
       reset level up for the APB side until a copy of it has come back from
       the ``pclk`` domain, the register file takes no request meanwhile,
       and the bridge ends with PSLVERR every access in which it saw the
       level. No ``pclk`` limit beyond the 10 ns period remains (findings
       E-1 to E-8 below).
     - ``osd_apb_tb.sv`` of release 1.1 (``+test=limits`` at ``pclk`` of
       10, 15, 20, 22, 30, 50, 100 and 1,000 ns, fails on release 1.0's RTL
       at each), ``scripts/check_apb_limits.py``; release 1.0 only:
       ``+pclk_limit_ns``
   * - C-3
     - Eight labels that each start 38 segments on one line in the same
       clocks need 304 beats of the one-beat-a-clock stream within about 38
       clocks, whatever the buffer depth.
     - moderate
     - No fix. The 32-entry buffer serves the workload of eight text labels
       (100.00% of the bound, against 101.7% with 8 entries), and the
       specification states the case it cannot serve.
     - run ``workload``
   * - C-4
     - The stated reason for the write order after ``lane_busy`` falls (128
       clocks before a new label's first write) was wrong: a label with an
       empty first line writes after about 14 clocks.
     - minor
     - The order holds because only the old label's last words can still be
       in the spine, and the new label reaches those addresses on its own
       last line. The interface states this, and what STATUS all zero means.
     - run ``labels18`` (relabelling a busy box)
   * - C-5
     - Stale figures in the documents (buffer depth, reset length, the
       compositor's gate table, ``vout_ready`` into a flop).
     - minor
     - Corrected.
     - none needed

The first pass through clock trees, routing and sign-off found the following.
Each was found by the run named, and none of these rows is a review of the
code.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Case
     - Severity
     - Fix or ruling
     - Found by, covered by
   * - P-1
     - The compositor's main clock gate, at the root of a 340 ps subtree,
       took its enable straight from ``vin_valid``; setup missed by 97 ps
       at SS with the port's budget outside.
     - major
     - The gate opens a clock after anything is busy, from a flop; the input
       buffer runs on the free clock and pops only on edges the main clock
       passes. A burst after idle costs one edge, no beat.
     - top clock-tree report; ``osd_compositor_tb.sv`` (throughput), runs
       ``workload`` and ``backpressure``
   * - P-2
     - The flow gave the scan ports four periods in ``func`` while sign-off
       gave them half the period, and ``shift`` timed the APB-to-core data
       paths as one clock with ``pclk`` 440 ps early.
     - major
     - Scan ports get 10% of the period in ``func``, timed alike by flow and
       sign-off. In ``shift`` the APB-to-core paths keep only setup, since
       no chain runs that way; ``scan_out[15]`` counts from the APB clock.
     - the top's sign-off and flat timing; both pass since
   * - P-3
     - The slices' timing views read paths out of a slice up to 50 ps better
       than flat timing of both netlists.
     - moderate
     - Traced to the view script, which wrote the views before the timer
       had the extracted wires, so every arc carried pin loads alone (arcs
       out of a slice 49 ps short at the median, input pins 0.5 fF where
       7.6 fF is real). The views are now written after the extraction is
       read back as SPEF, the script stops if a loaded driver has no wires,
       and the flow's late derate on the slices' arcs is gone.
     - ``flow/abstract.tcl``, ``make flat-timing``
   * - P-4
     - Chain 15 changed from the core clock to the APB clock with no lockup
       latch.
     - minor
     - A ``DLLx1`` stands at the change, open while the core clock is low.
     - ``scripts/check_scan_shift.py``
   * - P-5
     - The top's M8 and M9 mesh (1.6 um every 21.6 um) gave 4.46% of drop at
       the slices against the top's 2.0%.
     - major
     - 2 um straps every 6 um on both layers. Sign-off then read 1.995% on
       VDD and 1.70% on VSS, within the 2.0% with almost no margin; most of
       the rest lay along the slices' M6 pins between M7 straps 10.8 um
       apart. The M7 straps over the slices now stand every 5.4 um: 1.52%
       on VDD and 1.19% on VSS.
     - sign-off's ``ir`` check (``runs/top-mesh-over-slices.rst``)
   * - P-6
     - A lane loses the first beat of a label that reaches it before the
       last label ends, with a ``lane_overflow`` pulse. The intake never
       sends one, but the slice's interface did not say so.
     - minor
     - The interface notes state when a lane takes a label; the slice's
       testbench sends labels in the lane's last clock and during the clear.
     - ``osd_slice_tb.sv``
   * - P-7
     - A quarter of the routed top's cells are hold buffers, most on scan
       inputs stitched by place across clock leaves.
     - minor
     - Of consecutive flops on the top's chains, 59% lay on different
       leaves. The chains are now ordered again by leaf after the tree, at
       both levels: links across leaves 9,194 to 935 at the top; hold
       buffers 15,603 to 8,465 at the top (final layout) and 4,570 to 3,454 in
       the slice.
       Most of the top's remaining ones sit on short data paths between
       leaves.
     - top stage reports, ``runs/scan-by-leaf.rst``, ``make check-restitch``

Release 1.1 changes ``osd_reset_ctrl``, ``osd_apb_bridge``, ``osd_regs`` and
the top (``eco/release-1.1/rtl.patch``) to remove the ``pclk`` limit of
finding C-2. The change was read against the requirements for faults at
limits, errors and mode changes (scan shift, reset order, a stopped clock)
and for new clock crossings, before the ECO was laid out. These are the
findings and what became of each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Case
     - Severity
     - Fix or ruling
     - Covered by
   * - E-1
     - The first version sent the ``pclk`` domain's copy of the reset level
       back to the core from the level synchronizer's last stage, while the
       bridge's request was registered one ``pclk`` edge later. Where the two
       reached the core in different ``clk`` cycles, the core could leave
       its hold and take a request that the bridge was about to end with
       PSLVERR.
     - serious
     - The copy is sent back from a ``pclk`` flop behind the bridge's own
       registers (``apb_reset_echo``), so it never arrives ahead of the
       request that it covers.
     - ``+test=limits`` with ``+req_skew_ns`` up to 5 ns;
       ``eco/release-1.1/bad/reset_copy_early.patch`` fails it
   * - E-2
     - In a four-state simulation from X, with the two resets pulsed
       separately at power-up, the flag and its copy stay X, since each
       side's value comes from the other's.
     - minor
     - Open. Silicon does not show it. The specification and the
       integration guide say to assert both resets together at least once
       in simulation; the top's bench starts with both asserted.
     - none: a bench with separate pulses stays X by design of the test
   * - E-3
     - The new crossings (the flag into ``pclk``, the copy back into
       ``clk``) were not declared in the sign-off configuration, and the
       release 1.0 configuration could not judge the ECO's layout.
     - moderate
     - A configuration of release 1.1 of its own, with the same limits, the
       crossings declared, the APB reset as their gate, and a ``[frozen]``
       table against release 1.0's layout.
     - sign-off's ``crossings`` and ``frozen`` checks
   * - E-4
     - The stated window in which an access may end with PSLVERR after a
       core reset was too short when one reset follows another closely.
     - moderate
     - Measured by the limits test over all phases and periods: PSLVERR at
       most 3.17 ``pclk`` cycles after the reset begins (4.99 close behind
       another) and access setup up to 6.93 cycles after it ends. The
       documents state 4 and 6, and 4 and 8 cycles. The bench also runs a
       second access straight after each PSLVERR.
     - ``+test=limits``
   * - E-5
     - The specification and the interface still gave release 1.0's
       behaviour and its 20 ns limit.
     - minor
     - Rewritten first, before the RTL: the required behaviour, the
       handshake and the bounds (*gazipur-osd* specification and interface
       documents, section *Resets*).
     - none needed
   * - E-6
     - The new synchronizer flops are scan flops on the chains, so a shift
       passes through them.
     - minor
     - Kept, as release 1.0 kept its level synchronizer on a chain: in
       ``shift`` both clocks run in phase from one source and each new flop
       takes the chain's data from a flop of its own clock, so the shift
       paths are timed like any other; in ``func`` ``scan_en`` is 0. The
       new core flops are on chain 6 and the APB flops on chain 15, each in
       the segment of its clock.
     - ``scripts/check_scan_shift.py`` on the final netlists
   * - E-7
     - The first limits test left out cases that the required behaviour
       names: both resets in either order and held, ``pclk`` stopped during
       a core reset, a second access straight after a PSLVERR, random
       phases.
     - moderate
     - Added to ``+test=limits``, with five bad copies of the RTL that it
       must catch (``eco/release-1.1/bad``). Later, for sign-off's surviving
       mutant 97 (the bridge never holding a level it saw): a model of the
       bridge's rule for the level, checked at every PREADY, and accesses
       set up at each ``pclk`` edge while the level falls.
     - ``scripts/check_apb_limits.py`` (every period, and each bad copy)
   * - E-8
     - An ECO on a frozen release must not change the release's own
       sources.
     - moderate
     - ``rtl/`` and ``tb/`` stay at release 1.0, which ``make`` rebuilds and
       compares by digest; the change is a patch applied to a copy
       (``make eco-sources``) and a script on the routed database.
     - ``make base-top`` (digests of release 1.0's layout)
