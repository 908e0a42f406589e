Slice
=====

A slice (``osd_slice``) is the hardened partition that is placed eight times
along the spine. It holds one rendering lane (``u_lane``) and eight overlay
banks (``u_bank_0`` to ``u_bank_7``), each a 256 x 64 single-port SRAM behind
the ``osd_ram_256x64`` wrapper, so a slice stores 2048 words. Every signal port
goes through a register inside the slice, which keeps the long spine wires
between two flops and lets the slice be timed on its own.

Clocks and reset
----------------

The slice has one clock input. The port registers and the reset register run
on it directly, while the lane and the bank side each sit behind a clock gate.
Both gates are ``osd_clock_gate`` instances placed near the clock entry, their
test enable is ``scan_en``, and their enables are ORs of register outputs.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Open while
   * - ``u_lane_gate``
     - lane
     - reset, ``lane_active``, a segment beat in the input register, or a
       ``wr_ready`` credit in the input register
   * - ``u_bank_gate``
     - banks, bank controllers, bank-write buffer, read return
     - reset, a read or write in the input registers, a buffered write, a
       bank request, a read in the SRAM stage or in the read data register

A write waiting in a bank controller has no enable term of its own. The clock
edge that parks a write, or keeps it parked, always loads a request into the
same bank, so the gate is open for the next edge anyway.

``rst_n`` is synchronous and active low. We register it once (``rst_n_q``) and
use that copy for the whole slice, the lane included. The input port registers
have no reset. The senders are quiet while they are in reset, so these
registers are clear by the time the slice leaves reset, and a beat sent in the
first clock after ``rst_n`` rises is not lost although ``rst_n_q`` still holds
the slice for that clock. The output registers that carry a valid or a credit
are reset, and so is ``rd_data``. ``lane_busy`` follows the lane's own output.

Port registers
--------------

All port registers are clocked on the rising edge of the free-running clock.
Edge 1 is the edge at which the slice samples an input port.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Register
     - Timing
   * - ``seg_valid``, ``seg_data``, ``seg_last``, ``seg_box``
     - in
     - ``seg_*_q``
     - the lane sees the beat at edge 2
   * - ``seg_ready``
     - out
     - ``seg_ready``
     - one edge after the lane returns the credit
   * - ``wr_valid``, ``wr_addr``, ``wr_data``
     - out
     - ``wr_valid``, ``wr_addr``, ``wr_data``
     - one edge after the lane sends the beat
   * - ``wr_ready``
     - in
     - ``wr_ready_q``
     - the lane gets the credit at edge 2
   * - ``bank_wr_valid``, ``bank_wr_addr``, ``bank_wr_data``
     - in
     - ``bank_wr_*_q``
     - enters the bank-write buffer at edge 2
   * - ``bank_wr_ready``
     - out
     - ``bank_wr_ready``
     - set at the edge where the buffer hands the write to a bank controller
   * - ``bank_rd_valid``, ``bank_rd_addr``
     - in
     - ``bank_rd_*_q``
     - see the read path below
   * - ``rd_valid``, ``rd_data``
     - out
     - ``rd_valid``, ``rd_data``
     - set at edge 5 for a read sampled at edge 1
   * - ``lane_busy``, ``lane_overflow``
     - out
     - ``lane_busy``, ``lane_overflow``
     - one edge after the lane
   * - ``scan_out[1:0]``
     - out
     - none
     - tied to 0 until the chains are stitched

The port registers add latency on the segment and write streams only. The
credits cover it, because a sender never holds more beats in flight than the
receiver's buffer has entries.

Read path
---------

A read never waits. It takes its bank in the clock after the slice samples it
and returns exactly four clocks after that sample.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Contents
   * - 1
     - ``bank_rd_valid_q``, ``bank_rd_addr_q``
     - slice input register
   * - 2
     - ``bank_enable``, ``bank_write``, ``bank_row`` of the bank
     - bank request register, driving the macro pins directly
   * - 3
     - SRAM, ``read_select``
     - the SRAM samples the row, and a one-hot select records the bank
   * - 4
     - ``read_data_q``
     - read data register after the 8:1 bank mux
   * - 5
     - ``rd_valid``, ``rd_data``
     - slice output register

The bank mux is a single AND-OR level driven by the one-hot ``read_select``.
With no read in flight the select is all zero, which gives the zero that
``rd_data`` must show whenever ``rd_valid`` is 0. The path from the SRAM
output to ``read_data_q`` carries the macro's clock-to-output of 218 ps (from
its Liberty) plus one mux level. The request registers drive the macro pins
with no logic between, against a setup of 50 ps. Hold buffers on those pins
are added later in the flow.

Bank writes
-----------

Writes from the spine crossbar enter a four-entry bank-write buffer, which is
the buffer that the crossbar's four credits stand for. The buffer hands its
oldest write to that write's bank controller when the controller can take it.
``bank_wr_ready`` is set for one clock for each write that leaves the buffer,
so the credit returns two clocks after the slice sampled the write if nothing
stands in its way. With four credits this loop sustains one write per clock.
The SRAM writes the word at edge 4.

Bank controller rules
---------------------

Each bank has one controller (``osd_bank_ctrl``) with a request register and
one waiting slot. In every clock it follows these rules:

#. A read to the bank is issued at once.
#. Without a read, a waiting write is issued, and the buffer's write for this
   bank, if there is one, moves into the slot.
#. Without a read and with an empty slot, the buffer's write is issued directly.
#. With a read and an empty slot, the buffer's write moves into the slot.
#. With a read and a full slot, the buffer's write stays in the buffer, which
   then does not pop and returns no credit.

Writes to one bank therefore reach the SRAM in the order they arrived, and a
read returns what the SRAM holds. A write that waits is not visible to reads.

The examples below use slice addresses, whose three low bits select the bank
(``0x013`` is row 2 of bank 3).

*A read and a write on one bank.* The slice samples a read of ``0x013`` and a
write of ``0x023`` at edge 1. At edge 2 the read goes to bank 3 and the write
reaches the buffer. At edge 3 the write leaves the buffer and its credit is
returned. It goes to the SRAM at once, unless a new read of bank 3 arrived in
the same clock, in which case it waits in the slot. The read returns at edge 5
either way.

*A read and a write on one word.* The slice samples a read of ``0x013`` and a
write of new data to ``0x013`` at the same edge. The read reaches the SRAM
first and returns the old word. A read of ``0x013`` sampled one clock later
also returns the old word, because at that point the write is still on its way
or waiting.

*Reads on one bank every clock.* Each write for that bank waits. The first
fills the slot and returns its credit, the following writes stay in the buffer,
and once the crossbar has spent its credits it stops sending. The writes drain,
one per clock, as soon as a clock passes without a read of that bank.

Credit depths
-------------

.. list-table::
   :header-rows: 1

   * - Stream
     - Receiver buffer
     - Credits held by the sender
   * - ``seg_`` (intake to lane)
     - lane segment input buffer
     - 32
   * - ``wr_`` (lane to crossbar)
     - crossbar input buffer of the lane
     - 4
   * - ``bank_wr_`` (crossbar to slice)
     - slice bank-write buffer
     - 4

Memory models
-------------

The macros are simulated with our own models in ``rtl/macros``, which carry
the LEF pin names. ``fakeram_256x64`` reads on every enabled edge, so a write
returns the word as it was before the write, and the write replaces the word.
The register files read on ``rclk`` when ``ren_in`` is 1 and write on ``wclk``
with a write mask per bit. The ``osd_rf_64x64`` and ``osd_rf_128x64`` wrappers
drive both clocks from one clock and tie the mask to all ones, so a read and
a write of one address at the same edge return the old word.
