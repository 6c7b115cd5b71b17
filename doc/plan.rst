TOUBA-ULRX uplink receiver specification
========================================

The block is the uplink baseband of a single-sector LPWAN access point. Terminals
spread BPSK symbols with one shared code, each at its own code phase. We store one
symbol window of samples, search it for users, and then rebuild and subtract the
strongest users two at a time, so that weaker users become visible to the next pass.
Soft symbols go to the FEC decoder, and its decisions come back to rebuild each user.

The block is one flat level, ``ulrx``, in sky130hd at 80 MHz, with 24 lanes. It holds eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and about 36,000 standard cells.
Revision B, the functional ECO described at the end, is signed off as ``ulrx_revb``
against the same limits. Ports and registers are given in the interface notes
(``doc/interface.rst``), which are the reference for verification.

Samples and the code
--------------------

* Samples are 8-bit signed I and Q at 2 Msps, two samples per chip, 1 Mcps.
  A symbol is 2,048 chips, so a window is 4,096 samples, 2.048 ms, or 163,840
  cycles of the 80 MHz clock.
* Two samples pack into one 32-bit word: bits 7:0 hold I and 15:8 hold Q of the
  even sample, bits 23:16 and 31:24 those of the odd sample. Word ``a`` of the
  window (0 to 2,047) lies in bank ``a[10:9]`` at row ``a[8:0]``.
* The receiver treats the window as cyclic. A terminal at sample offset ``k``
  contributes at sample ``n`` with chip ``q(n) = ((n - k) mod 4096) >> 1``.
* Offsets count samples. The search covers offsets 0 to 511, code phases of 0 to
  255.5 chips, which is the terminals' access window. An odd offset puts a chip
  edge between the two samples of each word.

Code generator
~~~~~~~~~~~~~~

The code is a Gold-type sequence of period 2,048, the XOR of two 11-bit shift
registers, each extended by the all-zero state so that its period is 2,048 rather
than 2,047.

* Register A holds ``a[10:0]``. One step forward shifts right and enters
  ``a[0] ^ a[2] ^ (a[10:1] == 0)`` at ``a[10]``.
* Register B holds ``b[10:0]``. One step forward enters
  ``b[0] ^ b[2] ^ b[5] ^ b[8] ^ (b[10:1] == 0)`` at ``b[10]``.
* At chip 0 both registers hold ``11'h7FF``. Chip ``j`` is ``a[0] ^ b[0]`` after
  ``j`` steps, and a chip bit of 0 stands for +1, 1 for -1.
* One step backward shifts left: ``a[10:1]`` takes ``a[9:0]``, and ``a[0]`` takes
  ``a[10] ^ a[1] ^ (a[9:0] == 0)``. For B, ``b[0]`` takes
  ``b[10] ^ b[7] ^ b[4] ^ b[1] ^ (b[9:0] == 0)``.
* Chip 2,047 has ``a = b = 11'h7FE``. Of the 2,048 chips, 992 are -1, and the
  cyclic sequence has ``T = 994`` chip edges.

Because the registers shift right, the chips after the one held in a state are its
bits 1 and 2, so one state gives three consecutive chips without further logic.

Each lane and regenerator with sample offset ``k`` uses the chip phase
``p = k >> 1`` (0 to 255). At pass word ``w`` its generator holds the state of chip
``(w - p - 1) mod 2048``, so it starts each pass at chip ``2047 - p`` and steps once
per word.

* Even ``k``: both samples of word ``w`` take chip ``w - p`` (state bit 1).
* Odd ``k``: the even sample takes chip ``w - p - 1`` (bit 0) and the odd sample
  chip ``w - p`` (bit 1).

The code seeder holds the state of chip 2,047 and steps backward once per cycle for
256 cycles. At sweep step ``t`` it holds chip ``2047 - t``, and every lane and
regenerator whose next pass has phase ``p = t`` copies the state into its start
register.

Passes
------

A pass reads the window once, one word per cycle, and gives both samples of each
word to every lane. Words run from 0 to 2,047, so a pass uses one bank at a time.
A stall-free pass takes 2,048 cycles of data plus the pipeline fill, at most 2,064
cycles in all. Each lane copies its accumulators to a result register at the end of
the pass, and the peak unit drains the result registers during the next pass.

A symbol has these passes, in order:

#. The load pass, the first search pass. It reads the window, and the canceller
   copies every word into the residual memory and feeds it to the lanes.
#. Further search passes, up to the count SEARCH_PASSES (1 to ``S``, where
   ``S = ceil(512 / LANES)``). They read the residual and write nothing.
#. The turnaround, described below, which reads no memory.
#. Up to CANCEL_PASSES cancellation passes (0 to 40). Each rebuilds up to two users,
   subtracts them from the residual as it is read, writes the result back and feeds
   it to the lanes.

The ``g``-th lane pass of a symbol (0 for the load pass, counting search and
cancellation passes but not the turnaround) gives lane ``l`` the offset
``(g mod S) * LANES + l``. A lane whose offset would be 512 or more is idle in that
pass, and its result is not drained. The search thus covers every offset once in
``S`` passes, and cancellation passes keep searching from where it stopped.

The sequencer takes SEARCH_PASSES, CANCEL_PASSES, THRESH and STALL_THR into shadow
copies at the start of each load pass, so a write during a symbol takes effect at
the next one. The symbol tag, 4 bits, is 0 after reset and counts up by one at
each load pass, so the first symbol after a reset has tag 1.

A load pass starts when the window holds a complete symbol, CTRL.ENABLE is set and
the previous symbol has ended. Before the first load pass after a reset the seeder
sweeps once for the lanes of that pass.

The turnaround
~~~~~~~~~~~~~~

The turnaround separates the last search pass from the first cancellation pass and
takes at most one pass slot when the decoder answers in time. In it:

#. the peak unit drains the last search pass's results into the table,
#. the table, in its order, becomes the rebuild queue, and one soft symbol for each
   entry goes into the soft-symbol FIFO in that order,
#. the seeder sweeps for the first cancellation pass and its first two users,
#. the sequencer waits until the decisions of those users have been taken from the
   decision FIFO, or until no decisions are in flight and none wait in the FIFO.

This wait is not part of any pass. ``pass_stall`` may be high during it, which
holds nothing that moves, because the sweep has ended before the wait begins. With
CANCEL_PASSES at 0 the symbol ends after step 2 has
pushed its soft symbols. The first cancellation pass drains no lane results, because
the turnaround has drained the last search pass.

Cycle budget
~~~~~~~~~~~~

The block is built with 24 lanes, so a full search takes 22 passes and a symbol
holds 22 search passes, the turnaround and 40 cancellation passes, 63 slots of
2,064 cycles, or 130,032 cycles. That leaves 33,808 cycles (20.6%) of the
163,840-cycle symbol for stalls and for the decoder's latency.

For other lane counts: at 16 lanes a symbol holds 32 search passes, the turnaround and 40 cancellation
passes, 73 slots of 2,064 cycles, or 150,672 cycles. That leaves 13,168 cycles
(8.0%) of the 163,840-cycle symbol for stalls and for the decoder's latency. At 14
lanes (37 search passes) 78 slots leave 2,848 cycles (1.7%). Every lane count of 14
or more fits in real time only if the decoder's turnaround and the soft-symbol
backpressure together cost no more than that margin.

Lanes
-----

Each lane correlates the stream with the code at its own offset. Over a pass it
forms

``acc_i = sum over n of x_i[n] * c[q(n)]`` and ``acc_q = sum over n of x_q[n] * c[q(n)]``

where ``x`` is the stream after cancellation and ``c`` is +1 or -1. Both sums fit
in 21-bit signed accumulators (at most 4,096 times 128). At the end of each pass the
lane copies ``acc_i``, ``acc_q`` and its offset into its result register and clears
the accumulators for the next pass.

Peak unit and table
-------------------

The peak unit drains the lane results of the previous pass in lane order. A result
is a hit when its magnitude exceeds THRESH:

``mag = max(|acc_i|, |acc_q|) + (min(|acc_i|, |acc_q|) >> 1)``, 20 bits unsigned.

Results drained during a load pass belong to the previous symbol and are discarded.

The table holds 24 entries in flops. Each has a valid bit, the offset (9 bits), the
magnitude (20 bits) and the complex amplitude (``acc_i`` and ``acc_q`` of the hit,
21 bits each). A hit within one sample of an entry's offset belongs to the same
user, so each user has one entry.

During search passes the table is kept sorted by magnitude, strongest first.

#. If a valid entry lies within one sample of the hit and its magnitude is equal or
   greater, the hit is dropped. If it is smaller, that entry is removed and the hit
   is inserted by the next rule.
#. The hit is inserted after every entry of equal or greater magnitude. When the
   table is full, the last entry falls out, and a hit no stronger than all 24
   entries is dropped.

Offsets are searched in increasing order, so at most one entry can lie within one
sample of a new hit.

During cancellation passes entries keep their places, and a hit is handled by the
first rule that applies:

#. A hit within one sample of a user being rebuilt in the current pass is ignored.
   Those users' lane results were measured before the subtraction, so counting them
   again would rebuild each user twice.
#. A hit at exactly the offset of a valid entry replaces that entry's magnitude and
   amplitude. The user keeps its place in the queue.
#. A hit within one sample of a valid entry is ignored.
#. The lowest free entry takes the hit. The entry joins the end of the rebuild
   queue, and its soft symbol goes into the soft-symbol FIFO in the same cycle. The
   peak unit waits while that FIFO is full.
#. With no free entry the hit is dropped.

Lane results drain in lane order, so in a cancellation pass a new user is often
entered at the offset one sample below its peak, where it measures about two thirds
of its amplitude, and is rebuilt there. Rule 3 then ignores its stronger neighbour.
This is a known limit of these rules: the user is still removed in part, and its
residual is found again by later passes.

STATUS.TABLE_UPDATES counts every cycle in which an entry is written, freed or
cleared.

Rebuild queue, soft symbols and decisions
-----------------------------------------

* A soft symbol carries ``acc_i`` of the entry (the soft value), the entry number and
  the symbol tag. Its decision carries the decoded sign (0 for +1, 1 for -1), the
  entry and the tag.
* The decoder must return one decision for each soft symbol, in the order sent, and
  drop what it holds for the block while ``fec_flush`` is high.
* Decisions in flight are the soft symbols pushed into the soft-symbol FIFO less the
  decisions accepted. The count saturates at 0 and at 63 and clears at reset.
* Decisions are expected in queue order. In every cycle the head of the decision
  FIFO is compared with the next queued user whose decision has not been taken.
  A decision whose entry or tag does not match is dropped and counted in
  DEC_DROPS. A matching decision is taken when that user is seeded for the coming
  pass, and otherwise waits at the head.
* At the start of each pass, and in the turnaround, the seeder sweeps for the next
  pass. If that is a cancellation pass, the first two queued users are seeded for
  it, each only if its entry was written before this sweep started. A user found in
  pass ``N`` is written during pass ``N + 1`` and seeded at the start of pass
  ``N + 2``, so it can be rebuilt in pass ``N + 3`` at the earliest.
* A cancellation pass rebuilds the seeded users whose decisions have been taken.
  Their entries are freed and they leave the queue at the pass's first cycle. A
  seeded user without a decision (possible only when one was lost) stays at the
  head of the queue.
* At the end of a symbol the queue and table are cleared when the next load pass
  starts. Decisions that arrive later for the old symbol are dropped and counted.
* A decoder that loses a decision leaves it in flight for good, and the throttle then
  stalls every pass until the next reset of the clk domain. The decoder's contract
  rules this out, and software sees it as FLIGHT.IN_FLIGHT stuck above zero with
  STATUS.BUSY high. We list it as a known limit of the block rather than add a
  time-out.

Regenerators and canceller
--------------------------

Two regenerators each rebuild one user. At the first cycle of a cancellation pass a
regenerator takes its user's offset, amplitude and decision, and scales the
amplitude to sample units:

``a_i = (A_i * 338) >>> 20`` and ``a_q = (A_q * 338) >>> 20``

where 338 is ``round(2**20 / (4096 - T))`` and ``4096 - T = 3102`` is the lane's gain
for a shaped user of unit amplitude. The amplitude already holds the sign of the
user's symbol, so the decision is applied relative to it. When the decision's sign
differs from the sign of the entry's current ``A_i``, the regenerator negates
``a_i`` and ``a_q``. A zero ``A_i`` counts as positive. The current value is used,
not the one sent, because an amplitude measured again on a cleaner residual is the
better estimate of the user's sign as the decoder sees it.

The chip-shaping filter has the taps 1/4, 1/2, 1/4 at the sample rate, centred on
each sample, applied to the sample-rate chip sequence ``c[q(n)]``. Its output is
+1 or -1 where the neighbouring samples carry the same chip and +1/2 or -1/2 at a
chip edge. The rebuilt sample is

* ``+a`` or ``-a`` for an output of +1 or -1,
* ``+(a >>> 1)`` or ``-(a >>> 1)`` for +1/2 or -1/2,

for I and Q alike, with ``>>>`` an arithmetic shift. The canceller forms
``x - r0 - r1`` for each sample and part, where ``r0`` and ``r1`` are the two
regenerators' samples (0 for an idle one), and saturates the result to -128 to 127.

The canceller writes every word back to the residual memory in the load pass and in
each cancellation pass, and sends it to the lanes in the same pass.

Memories
--------

* The macros are 683.1 by 416.5 um, with one read/write port (0) and one read port
  (1). Their Liberty is typical only, so they carry a 10% timing derate, and every
  figure that rests on them is an estimate.
* The window set (``u_win0`` to ``u_win3``) is written on port 0 by the sample
  writer and read on port 1 by the load pass. The residual set (``u_res0`` to
  ``u_res3``) is read on port 1 by every other pass and written on port 0 by the
  canceller.
* The sample writer starts the next window only behind the load pass. It writes
  word ``v`` of the next window while ``v + 2`` is at most the load pass's read word,
  or after the load pass has read word 2,047, and holds ``fe_ready`` low while it
  may not write. A window macro therefore never sees both ports on one row in one
  cycle, even when a stall replays the previous read.
* Read data comes after the falling edge and is registered at the next rising edge
  beside the macro. Address to write-back takes four cycles: read register, bank and
  set select, canceller register, write.
* Only the bank in use has its chip select asserted. At most three macros are
  active in a cycle (read bank, write bank, and the writer's window bank).

Read-port replay
~~~~~~~~~~~~~~~~

The macro takes its address and chip select at every rising edge, so a held address
register alone would lose the word in flight. During a stall, each read port's
address and chip select are driven from a copy of what the macro took at the previous
edge, through a mux on ``pass_stall`` beside the macro. The macro reads that word
again, and the held read register takes it when the stall ends. The write port needs
no mux, because held write registers repeat the same write.

The stall
---------

One signal, ``pass_stall``, freezes the whole pass pipeline in the same cycle: read
and write addresses and chip selects, the read path, the canceller, both
regenerators, every lane's accumulator and code generator, the seeder and the
sequencer's pass counters. A stall of any length changes no data, only when it
appears at the ports. It is a function of registers alone. It is asserted in a
cycle of a pass when any of these holds:

* Throttle: the decision FIFO holds no more than the stall threshold and decisions
  are in flight. The threshold is 0 in revision A, so the pass stops only while the
  FIFO is empty. In revision B it is STALL_THR as taken at the load pass. This can
  fall in any cycle of a cancellation pass. Search passes, the load pass among
  them, send no soft symbols, so they are throttled only while the previous
  symbol's decisions are in flight, and move at most one cycle for each of them
  while throttled.
* Start wait: it is the first cycle of a cancellation pass, a seeded user's decision
  has not been taken, and decisions are in flight or wait in the FIFO. A decision
  that has been accepted but has not yet reached the FIFO head is no longer in flight,
  so both counts are needed to keep the rebuild set independent of the decoder's
  timing.
* Drain wait: it is the last cycle of the pass and the peak unit has not finished
  draining the previous pass's results, which happens only while the soft-symbol
  FIFO is full.

Lanes and regenerators take the stall through their clock-gate enables, so most of
the fan-out sits behind LANES + 2 gates. The rest reaches about 400 flops in the
read path, canceller, seeder and sequencer, and the read-port muxes of all eight
macros.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - scan
   * - ``clk``
     - ``clk``
     - 12.5 ns, setup uncertainty 0.4 ns, hold 0.05 ns
     - 40 ns
   * - ``apb_pclk``
     - ``apb_pclk``
     - 20 ns, setup uncertainty 0.6 ns, hold 0.05 ns
     - 40 ns

The clocks are asynchronous. The only crossings are the bridge's request and
acknowledge levels, the transfer registers that they qualify, the clk domain's reset
as seen by the APB domain, and the reset synchronizers.

* ``rst_n`` resets the clk domain and ``apb_presetn`` the APB domain. Both are
  active low, asserted asynchronously and released through a two-flop synchronizer
  in their own domain.
* Each reset clears only its own domain. The bridge's halves use a four-phase
  request and acknowledge. The transfer registers in both directions have no reset
  and are held from the request until the handshake is idle again, so a reset of
  one side never changes data that the other side is sampling.
* The APB half sees the clk domain's reset through a two-flop synchronizer. An APB
  transfer that meets the clk domain in reset, or whose request is lost to that
  reset, completes with ``apb_pslverr``. The clk half needs no view of the APB
  reset, because the request falls with it and the handshake returns to idle.
* ``rst_n`` must be low for at least 100 ns and at least three ``apb_pclk`` cycles
  (the second is the longer below 30 MHz), so that the APB half sees it. The APB
  half's two-flop view of the clk reset and its abort take up to three ``apb_pclk``
  edges, while the clk half looks at the request again two ``clk`` edges after
  release. ``apb_presetn`` must be low for at least 80 ns, which holds at any
  ``apb_pclk`` up to 50 MHz and is four cycles at 50 MHz, covering its own
  synchronizer and the clk half's view of the request.
* While the clk domain is in reset, ``fe_ready``, ``fec_dec_ready`` and
  ``fec_soft_valid`` are low and ``fec_flush`` is high. ``fec_flush`` stays high for
  four cycles after release. The downlink pipe has no reset and keeps its two-cycle
  latency whenever ``clk`` runs, because it belongs to another path of the chip.
* Modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``scan`` (shift at
  25 MHz on both clock ports, ``scan_en`` and ``test_mode`` high). ``test_mode``
  bypasses the reset synchronizers and deselects both ports of every SRAM, and
  ``scan_en`` opens every clock gate. The macros therefore keep their contents
  through scan, and a chain never drives a write and a read onto one row.

Floorplan
---------

We derive the outline from the macros and the measured cells. The eight macros take
8 x 683.1 x 416.5 um = 2.28 mm2. At 46% utilization over the core, counting
macros, cells and taps, and about 0.5 mm2 of cells and taps, the core is about
(2.28 + 0.5) / 0.46 = 6.0 mm2, which at 1.2 to 1 is about 2,700 by 2,250 um. The
outline is recomputed from the measured cell area at RTL freeze.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL proposed for freeze is commit ``283435a``. Its placed database (run
place24d, after scan stitching) holds 698,879 um2 of cells and taps and
2,276,308 um2 of macros. The flow sizes the core from the synthesised area with
scan flops, which placement then grows by its buffers, so the current core of
2,748.50 by 2,290.24 um (6,294,725 um2, aspect 1.200) gives 47.3% at placement.

For 46% at placement the core must hold (698,879 + 2,276,308) / 0.46 =
6,467,798 um2. At an aspect of 1.2 that is 2,786 by 2,322 um, rounded up to the
site grid (0.46 um) and to whole rows (2.72 um): a core of 2,786.22 by 2,322.88 um
(45.97%, aspect 1.199). With the flow's margins of 10.12 um on the west and east
and 10.88 um on the south and north, the die is 2,806.46 by 2,344.64 um. The flow
adopts this outline when it takes the placed cell area in place of the
synthesised one.

.. code-block:: text

              dl_in[127:0]
   +-------+--------+---+--------+---------------------------+
   | fe_   | win3 MX|   | res3 MX|  peak unit, table,        |
   | apb_  | win2 R0| d | res2 R0|  lane bank, sequencer,    | fec_
   | clk   | win1 MX| l | res1 MX|  canceller, regenerators  |
   | test  | win0 R0|   | res0 R0|                           |
   +-------+--------+---+--------+---------------------------+
              dl_out[127:0]

* The macros stand in two columns of four west of centre, the window set in the
  west column and the residual set in the east column, about 140 um apart. Rows
  alternate R0 and MX from the bottom, so the read edges of rows 1 and 2 face one
  channel, those of rows 3 and 4 another, and the write edges of rows 2 and 3 share
  the middle channel. Port 1's address pins are on the macro's east edge and its
  data on the read edge, so the residual column reads straight into the logic area.
* The east part, about 950 um wide, holds the logic that runs every cycle. The read
  select and canceller sit at its west side next to the residual column, the lane
  bank is a compact array in the middle with the sequencer and seeder at its root,
  the regenerators sit beside the canceller, and the peak unit, table and FEC
  interface lie along the east edge by the ``fec_`` pins.
* A west strip of about 180 um holds the sample writer, the APB bridge, the reset
  synchronizers and test logic beside their pins.
* The downlink bus runs down the channel between the columns, with stage 1 at its
  north end and stage 2 at its south end, and its pins sit in that channel.
* Channels hold routing, the read registers and the downlink stages only. Soft
  blockages keep other logic out of them.
* Signals route on met1 to met4. met5 carries power only.

Power grid
----------

* Nets VDD and VSS, with met1 rails, met4 straps in the logic areas and met5 straps
  across the whole block. Over the macros the met5 straps connect to each macro's
  met4 supply pins.
* The supply pins are the met5 strap ends on the west and east edges, and the IR
  analysis is fed at those pins only.
* Static drop is at most 3% on each net at the workload's power. We add 4 mW on each
  of the eight macros on top of the Liberty's clock-pin power (about 4.4 mW a macro
  at 80 MHz), so the IR run carries about 67 mW of macro power against the 12 mW of
  three active macros. This is deliberately pessimistic, and the hand estimate of
  the drop is still about 0.5%.

Clock tree
----------

* ``clk`` enters at the middle of the west edge. A trunk runs east along the middle
  channel to the root of the east part, and the west strip, the channels and the
  macro clock pins are branches balanced to the same insertion delay.
* The macro clock pins are balanced to the register tree within about 100 ps,
  because the read path starts at the falling edge and the addresses come from
  flops.
* Each lane and regenerator has one ``sky130_fd_sc_hd__sdlclkp`` behind
  ``ulrx_clock_gate``, at the root of its own branch. ``apb_pclk`` has a small tree
  in the west strip.
* Skew, insertion delay and clock-pin slew are measured by our own script at every
  corner.

Scan
----

Full mux-D scan is inserted after synthesis, with seven chains in the clk domain
and one in the APB domain, stitched by placement. No chain crosses a clock domain or
ends on a synchronizer's first stage. The scan ports stand in the RTL with their
outputs tied low, and the flow rewires them.

Revision B
----------

Revision B stalls a pass while the decision FIFO holds no more than STALL_THR
entries, where revision A stalls only while it is empty. The field is CTRL bits 5:4
(0 to 3, reset 0 by ``rst_n``), and the sequencer takes it into its shadow copy at
the start of each load pass. In revision A the bits are reserved, read as 0 and
ignore writes. With the field at 0 both revisions behave alike, which the trace match
of the sustained workload checks cycle for cycle.

Because the throttle also requires decisions in flight, no pass waits for decisions
that are not coming, and the last passes of a symbol cannot hang on the threshold.
The threshold matters mainly in cancellation passes, where decisions for later users
wait at the FIFO head. In load and search passes every decision is dropped the cycle
after it enters, so the FIFO holds at most one and any threshold above 0 holds the
pass until the last decision owed has arrived.

The sequencer's two shadow flops and the compare already stand in revision A's
netlist, since hierarchical synthesis does not carry the constant across the module
boundary, so the ECO adds the two register flops, their write enable and the
read-back: two spare flops and 17 spare gates.

Revision A carries spare gates near the registers and the sequencer from its first
placement. The ECO moves, adds or resizes at most 1% of instances, leaves the clock
tree as it is, and joins its new flops to an existing clock leaf and scan chain.
