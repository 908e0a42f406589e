Spine
=====

The spine is the part of ``gazipur_osd`` that sits between the eight slices
and the outside world. It takes segment labels from the AXI4-Stream port and
hands them to lanes, carries the lanes' overlay words to the banks, holds the
register file behind the APB port and generates the resets. The compositor
also sits on the spine, but it has its own notes.

=======================  ====================  ========  ==============================================
Instance                 Module                Clock     Job
=======================  ====================  ========  ==============================================
``u_reset_ctrl``         ``osd_reset_ctrl``    both      reset synchronizers, stretch, reset registers
``u_apb_bridge``         ``osd_apb_bridge``    ``pclk``  APB3 slave, request side of the handshake
``u_regs``               ``osd_regs``          ``clk``   register file, acknowledge side
``u_intake``             ``osd_intake``        ``clk``   stream port, label binding, segment bus
``u_xbar``               ``osd_xbar``          ``clk``   lane writes to the slices' bank-write ports
``u_compositor``         ``osd_compositor``    ``clk``   video path and overlay reads
``u_slice_0`` .. ``_7``  ``osd_slice``         ``clk``   one lane and eight banks each
=======================  ====================  ========  ==============================================

Every top-level output comes from a flop and every top-level input goes into a
flop first. For the spine that means the skid buffer of the intake on the
stream side and the port and crossing registers of the bridge on the APB side.
``scan_out`` is tied to 0 in RTL because the chains are stitched after
placement, and ``scan_in[2s+1:2s]`` goes to slice s.


Segment intake
--------------

Stream port
~~~~~~~~~~~

A beat is transferred when ``seg_tvalid`` and ``seg_tready`` are both 1 at a
rising edge. The beat goes into a two-entry skid buffer (a main register and
a skid register), and ``seg_tready`` is a flop that is 1 whenever the skid
register is empty. That costs no throughput, because a beat that arrives
while the main register cannot drain parks in the skid register and
``seg_tready`` drops for the next clock.

Each clock the intake looks at the beat in the main register and either
forwards it to a lane, drops it, or leaves it where it is. A beat that is left stalls every beat behind it. Along with the
beat the buffer keeps its age, the number of clocks since it was accepted at
the port, which is used for ``LANE_CYCLES``.

Box state
~~~~~~~~~

The rules of the interface document are kept per box and per lane. A box is
OPEN when a lane holds its label and has not yet seen its TLAST, DROPPING when
its last label was refused for lack of a lane, and CLOSED otherwise. A box is
also HELD while the lane that rendered its last label is still engaged with
it, whatever the other state is. We store OPEN and HELD in the lanes (a lane
knows its box) and only DROPPING in a flag per box.

A lane is engaged from the clock its label's first beat is sent until the
label is closed, all 32 of its segment credits are back and its ``lane_busy``
has been low for three clocks in a row. The three clocks are a margin for a
lane whose busy flag rises a clock or two after its first credit comes back.
A lane is idle when it is neither engaged nor busy.

The intake decides on the beat in its main register as follows, top row first.

==========================================  ===================================================
Beat                                        Action
==========================================  ===================================================
TDEST above 17                              drop, ``drop_bad_box``
TUSER, box OPEN on lane l                   send lane l an empty segment with ``seg_last``,
                                            close the label, lane l error flag, keep the beat
TUSER, box HELD                             wait
TUSER, a lane is idle                       bind the box to the lowest idle lane and send
TUSER, all eight lanes OPEN                 drop, box DROPPING (CLOSED if the beat has TLAST),
                                            ``drop_no_lane``
TUSER, otherwise                            wait
no TUSER, box OPEN, start scanline below    drop, lane error flag; with TLAST send an empty
the previous forwarded beat's               segment with ``seg_last`` instead and close
no TUSER, box OPEN                          send, TLAST closes the box
no TUSER, box DROPPING                      drop silently, TLAST makes the box CLOSED
no TUSER, box CLOSED                        drop, ``drop_stray``
==========================================  ===================================================

Every send needs a segment credit of its lane; without one the beat waits.
The empty segment has y0 = 127 and y1 = 0 and all other fields 0, so the lane
consumes it on arrival and only takes its ``seg_last``. The start scanline of
a beat is y0[6:2] (``seg_tdata[17:13]``), and each lane remembers it for the
last beat it forwarded.

Some examples, with lanes 0 to 7 idle at the start:

* Box 2 sends TUSER, a middle beat and TLAST, and box 4 sends two beats in
  between. Box 2 is bound to lane 0 and box 4 to lane 1, and the beats of each
  box go to its lane in stream order.
* Box 2 sends a second label as soon as its first one has had its TLAST. The
  new first beat finds box 2 HELD by lane 0 and waits, with the stream behind
  it, until lane 0 is released. Lane 0 is then the lowest idle lane again and
  takes the new label.
* Box 6 sends TUSER and one more beat, then TUSER again. Lane 0 gets an empty
  segment with ``seg_last``, its error flag is set, and box 6 is HELD. When
  lane 0 is released, the new label is bound to it.
* Boxes 0 to 7 each have an open label and box 8 sends TUSER. The beat is
  dropped with ``drop_no_lane`` and box 8 is DROPPING, so its following beats
  are dropped without a flag until its TLAST. A beat of box 8 after that TLAST
  finds box 8 CLOSED and is counted as stray.
* Boxes 3 and 5 are in the middle of their labels when ``rst_n`` pulses. Every
  box is CLOSED afterwards. A first beat for box 7 waits until the lanes have
  finished their clear and then takes lane 0, and a middle beat for box 3 is
  dropped with ``drop_stray``.

Segment bus
~~~~~~~~~~~

The intake drives one registered bus to all slices, made of ``seg_data``,
``seg_last``, ``seg_box`` and one ``seg_valid`` per lane. At most one
``seg_valid`` is 1 in a clock. The intake holds 32 credits per lane, spends one
per beat and gets one back for each clock the lane's ``seg_ready`` is 1. Both
``seg_ready`` and ``lane_busy`` are registered once at the intake before use.
A beat accepted at the port at edge n is on the segment bus after edge n + 1
if nothing is in front of it.

Events
~~~~~~

The intake reports to the register file with one-clock pulses from registers:
``label_start`` (one bit per lane, with the first beat's age on
``label_age``), ``label_done`` when a lane is released, ``lane_error`` per
lane, and ``drop_no_lane``, ``drop_stray`` and ``drop_bad_box``.


Write crossbar
--------------

Each lane's ``wr_`` port feeds a four-entry buffer at the spine centre. The
buffer is the one register stage on the way in and the ``bank_wr_`` registers
are the one stage on the way out, so each long spine bus runs between a slice
port register and a register near the centre. The lane holds 4 credits for
its buffer, and ``wr_ready`` returns one from a register for every write that
leaves the buffer.

The head of every buffer is steered by its word address bits [2:0] to a
destination slice. For each slice a round-robin arbiter picks one of the lanes
whose head goes there, as long as the crossbar holds a credit for that slice's
bank-write buffer (4 per slice, returned by ``bank_wr_ready`` through a
register). The winner's word goes out on ``bank_wr_`` with ``bank_wr_addr`` =
w[13:3]. After a grant the lanes above the winner come first, so if lanes 1,
4 and 6 all wait for slice 3 and lane 4 won last, the order is 6, 1, 4. Each
lane's head can only go to one slice, so a lane never gets two grants in a
clock, and up to eight writes leave the crossbar per clock, one per slice.

A write that reaches an empty buffer at edge n is on ``bank_wr_`` after edge
n + 1 and its credit is on ``wr_ready`` at the same edge. With the slice's own
registers the credit loop to a slice is about five clocks, so one slice can
take four writes in five clocks. A lane writes one word every four clocks and
its consecutive words go to consecutive slices, which leaves a wide margin.


Register file and APB bridge
----------------------------

The registers live in the core domain and the bridge in the ``pclk`` domain.
They talk over a four-phase handshake. The bridge raises ``req`` and holds
the address, data and direction, the register file answers with ``ack``, the
bridge drops ``req`` and the register file drops ``ack``. Both ``req`` and
``ack`` cross through two-flop synchronizers (``osd_sync_2ff``). The bridge's
address, data and direction registers load from the APB ports only while
``req`` and the synchronized ``ack`` are both low, and the register file copies
them into its own registers in the clock after it sees ``req``, so every
crossing path ends at a register whose enable comes from a synchronizer.
Read data crosses the other way in the same manner, held by the register file
while ``ack`` is high.

Handshake
~~~~~~~~~

The table follows a write from a master that starts its setup phase after
``pclk`` edge 0. Core clock edges are counted from the ``pclk`` edge that
raises ``req``.

============  ==================================================  ====================================
Edge          Bridge (``pclk``)                                   Register file (``clk``)
============  ==================================================  ====================================
``pclk`` 1    port registers show PSEL, crossing registers
              load address, data and direction
``pclk`` 2    port registers show PENABLE
``pclk`` 3    ``req`` rises (crossing registers now hold)
``clk`` +2                                                        synchronized ``req`` is 1
``clk`` +3                                                        address, data and direction copied
``clk`` +4                                                        write made, ``ack`` rises
``pclk`` 5    synchronized ``ack`` is 1
``pclk`` 6    PREADY = 1, ``req`` falls, PRDATA loaded
              on a read
``pclk`` 7    the master sees PREADY, the transfer ends
after +2                                                          synchronized ``req`` is 0,
                                                                  ``ack`` falls an edge later
``pclk`` 8    synchronized ``ack`` is 0, the bridge is idle
============  ==================================================  ====================================

An access therefore takes seven ``pclk`` cycles including the setup phase, and
back-to-back accesses follow at that rate. The port registers still show the
access phase for two edges after PREADY, so the bridge only starts a new access
once PENABLE has been seen low. PRDATA and PSLVERR are 0 in every clock where
PREADY is 0.

While the synchronized core reset level is 1 the bridge does not raise
``req``. An access then ends one clock after it is seen, with PREADY and
PSLVERR = 1 and PRDATA = 0. An access already waiting with ``req`` high is finished the
same way when the level rises, and ``req`` drops.

Registers
~~~~~~~~~

The register map is in the interface document. The box registers, the
captured request and the read data sit behind the register file's clock gate,
which is open while the synchronized ``req`` is 1 and during reset. ERROR and
the render counters run on the free clock. In a clock where an error event
and a write of 1 to its ERROR bit meet, the bit stays set.

``LANE_CYCLES_l`` counts the render cycles of a label, from the clock its
first beat was accepted at the stream port to the clock the lane's busy flag
is seen low. When ``label_start`` arrives the counter is loaded with the
beat's age plus the two clocks that the event took to arrive. It then counts
every clock until ``lane_busy`` has been seen high, and after that every clock
in which ``lane_busy`` is 1. On ``label_done`` the count is copied into
``LANE_CYCLES_l``, which therefore keeps the last finished label while the
next one runs. Both the counter and the start value saturate at 2^32 - 1.


Resets
------

Core domain
~~~~~~~~~~~

``rst_n`` goes into the reset synchronizer (``osd_reset_sync``), which
asserts at once and releases two ``clk`` edges after ``rst_n`` rises. A
6-bit stretch counter then holds the internal reset for 40 more clocks. The
internal reset feeds one register per spine unit and one per slice, and the
slice registers it once more inside. These registers are equal by design and
must be kept apart in synthesis, because each one is placed near its unit.

=======================================  ===================================================
``clk`` edges after ``rst_n`` falls      What happens
=======================================  ===================================================
0 (asynchronous)                         synchronizer output low
1                                        internal reset high
2                                        unit and slice reset registers low
3                                        ``seg_tready`` = 0, intake and crossbar cleared
=======================================  ===================================================

=======================================  ===================================================
``clk`` edges after ``rst_n`` rises      What happens
=======================================  ===================================================
2                                        synchronizer output high, stretch starts
42                                       internal reset low
43                                       spine units leave reset
44                                       ``seg_tready`` = 1, slices leave reset
=======================================  ===================================================

However short the ``rst_n`` pulse, the internal reset lasts at least 42
clocks (37 ns), which is more than three ``pclk`` periods.

APB domain
~~~~~~~~~~

``presetn`` goes through its own ``osd_reset_sync`` on ``pclk``, without a
stretch. The bridge clears its port registers, ``req`` and its outputs at the
first ``pclk`` edge with the synchronized reset low, and leaves reset two
edges after ``presetn`` rises.

The core reset level reaches the bridge through an ``osd_sync_2ff`` on
``pclk`` that has no reset, so it shows the true core state from the first
clock after ``presetn``. For the same reason the ``ack`` synchronizer in the
bridge and the ``req`` synchronizer in the register file have no reset.

Ports during and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =======================================  =======================================
Port                  Core reset                               ``presetn``
====================  =======================================  =======================================
``seg_tready``        0 from edge 3, 1 again after edge 44     unaffected
                      of the release
``apb_pready``        1 for one clock per access, with         0 from the first ``pclk`` edge
                      PSLVERR
``apb_pslverr``       1 with PREADY until the synchronizer     0
                      shows the release (2 to 3 ``pclk``
                      cycles after the core leaves reset)
``apb_prdata``        0                                        0
``scan_out``          0                                        0
====================  =======================================  =======================================

Two hazards need care after a reset, and both are handled on the receiving
side of the handshake:

* A core reset can end while ``req`` from an access that the bridge is about
  to abort is still high. After every reset the register file takes no
  request until it has seen ``req`` low, so such a request is never served
  after the reset. At the normal clock ratio the bridge drops ``req`` before
  the stretch ends, and the rule only matters when the synchronizer resolves
  late.
* ``presetn`` can cut an access that the core has already taken. The core then
  completes it and holds ``ack`` until it sees ``req`` low, and the bridge
  loads no new access until it sees ``ack`` low. The interrupted write may or
  may not have landed.

An access that starts in the first ``pclk`` cycle after ``presetn`` is
released completes normally, and one that starts in the first cycle after
``rst_n`` is released ends with PSLVERR, because the core is still held by
the stretch.


Clock gates
-----------

Each spine unit has one ``osd_clock_gate`` with ``scan_en`` on its test
enable. The registers that face the outside of a unit stay on the free clock.

==============  ====================================  ===========================================
Unit            On the free clock                     Gate open while
==============  ====================================  ===========================================
intake          skid buffer, ``seg_tready``,          reset, a beat in the main register, a lane
                registered ``lane_busy`` and          engaged, and one clock after
                ``seg_ready``
crossbar        the enable's own delay register       reset, a write arriving, a buffer not
                                                      empty, a slice credit out, and one clock
                                                      after
register file   handshake, ERROR, render counters     reset, synchronized ``req`` = 1
==============  ====================================  ===========================================

The extra clock after the work ends lets one-clock outputs such as
``seg_valid``, ``wr_ready`` and the event pulses fall back to 0.


Unit testbenches
----------------

The spine units have three testbenches in ``tb/unit``. Each prints
``BENCH PASS`` when every check holds, and takes ``+seed=N``.

======================  =============================  ====================================================
Testbench               Units                          Checks
======================  =============================  ====================================================
``osd_intake_tb``       ``osd_intake`` with eight      binding, a HELD box waiting, a ninth open label,
                        lane models                    a first beat waiting for a finishing lane, TDEST
                                                       above 17, out-of-order beats, restart before TLAST,
                                                       stray beats after reset, credits with stalled and
                                                       slow lanes, a lane whose busy rises late, and a
                                                       random mix of 3,000 beats
``osd_xbar_tb``         ``osd_xbar`` with lane and     round robin with all lanes on one slice, no loss
                        slice models                   and per lane and slice order, credits on both
                                                       sides, random traffic and back-pressure
``osd_apb_tb``          ``osd_reset_ctrl``,            register map, unmapped words, W1C with an event in
                        ``osd_apb_bridge``,            the clock of the clear, LANE_CYCLES with gaps and
                        ``osd_regs`` on                saturation, PSLVERR during the core reset, rst_n
                        asynchronous clocks            pulses of 1, 20 and 2,000 clocks at 16 phases of a
                                                       write, ``presetn`` at 24 phases of a write, both
                                                       resets together, the first access after each
                                                       release, a 40 ns ``pclk`` that leaves ``req`` high
                                                       over a core reset, a core clock of 10 and 25 ns
======================  =============================  ====================================================
