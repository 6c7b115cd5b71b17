TOUBA-ULRX interface notes
==========================

These notes give what is seen at the ports and registers of ``ulrx``, fully enough to
verify the block from them. The behaviour behind them is in the specification
(``doc/plan.rst``). LANES is 24 (the top level's parameter), and
``S = ceil(512 / LANES)`` is 22.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - Main clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - clk domain reset, active low
   * - ``fe_i``, ``fe_q``
     - in
     - 8 each
     - clk
     - west
     - Sample, two's complement
   * - ``fe_first``
     - in
     - 1
     - clk
     - west
     - Sample is the first of a window
   * - ``fe_valid``
     - in
     - 1
     - clk
     - west
     - Sample valid
   * - ``fe_ready``
     - out
     - 1
     - clk
     - west
     - Block takes the sample
   * - ``apb_pclk``
     - in
     - 1
     -
     - west
     - APB clock, up to 50 MHz
   * - ``apb_presetn``
     - in
     - 1
     - async
     - west
     - APB domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb_pclk
     - west
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - apb_pclk
     - west
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_pclk
     - west
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_pclk
     - west
     - Read data, 0 except in the completing cycle of a read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - apb_pclk
     - west
     - Transfer complete, error
   * - ``fec_soft_valid``
     - out
     - 1
     - clk
     - east
     - Soft symbol valid
   * - ``fec_soft_data``
     - out
     - 30
     - clk
     - east
     - Soft symbol, see below
   * - ``fec_soft_ready``
     - in
     - 1
     - clk
     - east
     - Decoder takes the soft symbol
   * - ``fec_dec_valid``
     - in
     - 1
     - clk
     - east
     - Decision valid
   * - ``fec_dec_data``
     - in
     - 10
     - clk
     - east
     - Decision, see below
   * - ``fec_dec_ready``
     - out
     - 1
     - clk
     - east
     - Block takes the decision
   * - ``fec_flush``
     - out
     - 1
     - clk
     - east
     - Decoder must drop what it holds for the block
   * - ``dl_in``
     - in
     - 128
     - clk
     - north
     - Downlink sample and timestamp bus
   * - ``dl_out``
     - out
     - 128
     - clk
     - south
     - ``dl_in`` delayed by exactly two cycles
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - west
     - Test controls, low in functional use. ``test_mode`` high deselects both
       ports of every SRAM
   * - ``scan_in``
     - in
     - 8
     -
     - west
     - Scan chain inputs, chains 0 to 6 on clk, 7 on apb_pclk
   * - ``scan_out``
     - out
     - 8
     -
     - west
     - Scan chain outputs, low in the RTL

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives 10 fF.
Port delays in ``func`` are 5.6 ns for ``fe_``, 5.0 ns for ``fec_``, 6.0 ns for
``dl_`` and 11 ns for ``apb_``, each against its own clock.

Handshakes
~~~~~~~~~~

Every valid/ready pair transfers in a cycle where both are high at the rising edge
of ``clk``. A sender keeps valid and data stable until the transfer. The block
never makes valid depend on ready.

Front end
---------

One sample is transferred per handshake. The sample with ``fe_first`` high starts a
window. After a complete window the next sample taken starts the next window, with or
without ``fe_first``. After a reset the block takes and drops samples until one carries
``fe_first``. A sample with ``fe_first`` high while a window is part written starts
that window again from word 0, and the part written is lost. ``fe_ready`` is low
while the window holds a complete symbol that no load pass has started to read, and
while the writer has caught up with the load pass (it writes word ``v`` only while
``v + 2`` is at most the load pass's read word). With samples sent back to back the
writer takes one sample per cycle, so a window fills in 4,096 cycles.

With the block enabled and idle, the load pass starts at the second rising edge of
``clk`` after the edge that takes the window's last sample, and ``fe_ready`` goes high
at the third, so the next sample can be taken at the fourth. Otherwise the load pass
waits until the block is enabled and idle, and ``fe_ready`` goes high one edge after
it starts, so the spacing of such load passes can be measured at this port.

FEC decoder
-----------

.. list-table:: ``fec_soft_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 20:0
     - Soft value, ``acc_i`` of the entry, two's complement
   * - 25:21
     - Entry, 0 to 23
   * - 29:26
     - Symbol tag

.. list-table:: ``fec_dec_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Decoded sign, 0 for +1 and 1 for -1
   * - 5:1
     - Entry
   * - 9:6
     - Symbol tag

* The soft-symbol FIFO holds eight soft symbols and the decision FIFO 32 decisions.
  ``fec_dec_ready`` is high while the decision FIFO has room, outside reset and
  ``fec_flush``.
* The decoder returns one decision for each soft symbol, in the order sent. It may
  hold ``fec_soft_ready`` low for any time, and the block then waits when it must
  push a soft symbol into a full FIFO.
* Decisions are examined in the order received. One whose entry and tag do not match
  the next queued user without a decision is dropped and counted in DEC_DROPS, one a
  cycle. This covers decisions for an earlier symbol, after a reset, or out of order.
* ``fec_flush`` is high during the clk domain's reset. Counting the first rising edge
  of ``clk`` after ``rst_n`` rises as the first, the domain leaves reset at the second
  and ``fec_flush`` falls at the sixth (four cycles after release).
* The decoder must drop what it holds while ``fec_flush`` is high. Stale decisions
  that arrive before the next symbol's turnaround are dropped as above.

Soft symbols appear in this order within a symbol: at the turnaround one for each
table entry in table order, then one for each new user found by a cancellation pass,
in lane order within each pass. The values follow from the samples and from the
rules of the specification, and the reference model gives them.

Downlink pipe
-------------

``dl_out`` equals ``dl_in`` of two ``clk`` cycles earlier, in every cycle, with or
without reset. Its value in the first two cycles after ``clk`` starts is undefined.

Registers
---------

The registers lie in the clk domain and are reached through the APB bridge. At
80 MHz ``clk`` and 50 MHz ``apb_pclk``, counted from the setup cycle to the completing
cycle, a transfer whose setup cycle comes two or more idle cycles after the previous
completion takes six or seven ``apb_pclk`` cycles. A closer one completes eight or
nine cycles after the previous completion, because it can start only after the
handshake has returned to idle. After a transfer that ended with ``apb_pslverr``, the
next takes at most nine.

The APB half learns of the clk domain's reset and of its release through a
synchronizer, so an access whose setup cycle begins up to two ``clk`` and two
``apb_pclk`` cycles after ``rst_n`` rises (about 65 ns at 50 MHz) can still complete
with ``apb_pslverr``. ``rst_n``
must be low for at least 100 ns and at least three ``apb_pclk`` cycles (the second is
the longer below 30 MHz). Unlisted addresses, and bits that the register table does
not list, read as 0 and ignore writes (for example STATUS bits 31:21, FLIGHT bits 7:6
and 31:14, ENTRY word 0 bits 30:9, and CTRL bits other than 0 and 5:4).
A transfer completes with ``apb_pslverr`` high, and has no effect, when the clk
domain is in reset or when that reset takes the request away.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CTRL
     - 0 ENABLE, 5:4 STALL_THR
     - RW
     - 0
     - ENABLE lets load passes start. STALL_THR is the stall threshold of revision
       B, and is reserved in revision A (see below)
   * - 0x004
     - SEARCH_PASSES
     - 5:0
     - RW
     - ``S``
     - Search passes a symbol. The clamp acts on bits 5:0 of the written data. A
       write of 0 reads back 1, and more than ``S`` reads back ``S``. A write of 0x40
       reads back 1
   * - 0x008
     - CANCEL_PASSES
     - 5:0
     - RW
     - 40
     - Cancellation passes a symbol. The clamp acts on bits 5:0 of the written data,
       and more than 40 reads back 40. A write of 0x40 reads back 0
   * - 0x00C
     - THRESH
     - 19:0
     - RW
     - 0x03000
     - Magnitude above which a lane result is a hit
   * - 0x010
     - STATUS
     - 15:0 TABLE_UPDATES, 19:16 TAG, 20 BUSY
     - RO
     - 0
     - TABLE_UPDATES counts cycles in which an entry is written, freed or cleared
       (wraps). TAG is the current symbol tag. BUSY is high from a load pass until
       its symbol ends
   * - 0x014
     - DEC_DROPS
     - 15:0
     - RO
     - 0
     - Decisions dropped, saturating at 0xFFFF
   * - 0x018
     - FLIGHT
     - 5:0 IN_FLIGHT, 13:8 DEC_COUNT
     - RO
     - 0
     - Decisions in flight and decisions in the FIFO
   * - 0x01C
     - CONFIG
     - 4:0 LANES, 13:8 S
     - RO
     - build
     - Lane count and search passes for a full search
   * - 0x100 + 16 e
     - ENTRY e word 0
     - 8:0 OFFSET, 31 VALID
     - RO
     - 0
     - Reading it copies all of entry e (e from 0 to 23) into the holding register,
       and returns the copy's word 0
   * - 0x104 + 16 e
     - ENTRY word 1
     - 19:0 MAG
     - RO
     - 0
     - Holding register, magnitude
   * - 0x108 + 16 e
     - ENTRY word 2
     - 20:0 AMP_I, sign extended
     - RO
     - 0
     - Holding register, ``acc_i``
   * - 0x10C + 16 e
     - ENTRY word 3
     - 20:0 AMP_Q, sign extended
     - RO
     - 0
     - Holding register, ``acc_q``

For e from 0 to 23, words 1 to 3 return the holding register whatever entry their
address names, so software reads word 0 and then words 1 to 3 of one entry and never
sees a torn entry. The table ends at 0x27C, and the addresses from 0x280 up are
unlisted. An entry that is free reads with VALID low and its other fields as last
written. An insertion in a search pass moves the entries below it down one place (no
further than an entry that it replaces), free entries included, so a free entry can
hold the fields of the entry above it.

STALL_THR
~~~~~~~~~

CTRL bits 5:4 are the only register bits in which the two revisions differ. The
sequencer takes the threshold at the start of each load pass, like the other settings,
and the throttle stalls the running pass on it.

.. list-table::
   :header-rows: 1

   * -
     - Revision A
     - Revision B
   * - CTRL bits 5:4
     - Reserved, with no flops. They read 0 and ignore writes
     - STALL_THR, read and write
   * - Reset value
     - 0
     - 0, by ``rst_n``
   * - Threshold
     - 0
     - STALL_THR as it was when the load pass started
   * - Throttle
     - The FIFO is empty and decisions are in flight
     - The FIFO holds no more than the threshold and decisions are in flight

With STALL_THR at 0 revision B behaves as revision A at every port, cycle for cycle.

The stall itself is not seen at the ports, only the delay that it adds to everything
that follows in the symbol. A testbench can predict it from the decisions that it
sends:

* A decision accepted at a rising edge of ``clk`` enters the FIFO, and leaves the
  in-flight count, at the next edge.
* A pass cycle stalls on the FIFO count and the in-flight count as they stand after
  the edge that begins it.
* In a cancellation pass the decisions of users that no later pass will seed wait at
  the FIFO head, so the count only grows until the pass ends.
* In a load or search pass no user is queued, and the decision at the head is dropped
  one cycle after it enters. The FIFO then holds at most one decision, so a threshold
  of 1 to 3 holds the pass until no decision is in flight, while a threshold of 0
  lets it move one cycle for each decision that enters.
* While a throttled load pass has the writer waiting, each cycle in which the pass
  moves shows at ``fe_ready``. The writer completes window word ``v`` a fixed number
  of cycles after the pass reads word ``v + 2``, and then takes one sample a cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Writer and load pass on one window macro
     - The writer stays two words behind the read, so the two ports never meet on a
       row. ``fe_ready`` is low while it waits
   * - Residual read and write-back
     - The write trails the read by four words within a pass, and the next pass
       reads word 0 only after the last write-back. The two ports never meet on a row
   * - APB write during a symbol
     - Takes effect at the next load pass. ENABLE cleared during a symbol lets that
       symbol finish and starts no further load pass
   * - Table read during a table update
     - The copy is made in one clk cycle and holds the entry as it was before any
       update in that cycle
   * - Decision FIFO full
     - ``fec_dec_ready`` is low. With the decoder keeping to its order the FIFO never
       fills, since at most 24 users wait for decisions
   * - Decision FIFO at or below the threshold with decisions in flight
     - The running pass stalls, in revision A only while the FIFO is empty (see
       STALL_THR)
   * - Soft-symbol FIFO full
     - The peak unit waits, and the pass stalls at its last cycle until the drain
       ends
   * - Decision accepted in the cycle it is needed
     - It reaches the FIFO head one cycle later
   * - ``rst_n`` during an APB transfer
     - The transfer completes with ``apb_pslverr``, or completes normally if the clk
       domain had already acknowledged it. A register holds its old or its new value
   * - ``apb_presetn`` during an APB transfer
     - The clk domain may still complete the access. The next transfer after release
       waits until the handshake is idle and then completes normally
   * - ``rst_n`` during front-end or FEC traffic
     - All three handshakes are held off (ready and valid low) during the reset. The
       two FEC handshakes stay off until ``fec_flush`` falls, while ``fe_ready`` can go
       high at the third edge after ``rst_n`` rises (see FEC decoder). In-flight
       counts, FIFOs, table and queue clear, and the tag restarts at 0
