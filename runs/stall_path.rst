Stall path through the restructuring
====================================

``pass_stall`` freezes the whole pass pipeline. In the first RTL it was a
combinational function of registers in the sequencer: the decision FIFO's count
against the stall threshold, the in-flight count, the start wait and the drain wait.
It fans out to the 26 clock-gate enables of the lanes and regenerators, about 500
held flops in the read path, canceller, seeder and sequencer, and the read-port
replay muxes beside all eight macros, the farthest in the west macro column.

Before
------

Placed database of RTL ``4973a77`` (run place24a), ``flow/report_stall.tcl``:

.. code-block:: text

   worst slack through pass_stall 2.253 ns, endpoint u_win0/read_data[8]$_DFFE_PN_/D
   u_win0/read_data[8]$_DFFE_PN_/D (sky130_fd_sc_hd__sdfxtp_4)   11.81    9.56    2.25 (MET)
   Startpoint: u_dec_fifo/count[5]$_DFF_PN0_

The path runs from the FIFO count through the compare and the OR of the stall terms,
then across the die to the replay mux and read register of ``u_win0``. Most of the
9.56 ns is the fan-out tree and its wire. After clock tree synthesis the clock gates
need their enables earlier still, so this margin would shrink.

Change
------

We applied "Temporal Logic Decomposition of Finite State Machine", section 2: an
output that is a function of the present state equals a delayed copy of the same
function taken on the next state. ``pass_stall`` is now a flop whose input is the
stall condition evaluated on the values that its terms' registers take at the edge
(``dec_count_next``, ``in_flight_next``, ``seed_wait_next``, ``drain_busy_next``, and
the sequencer's cycle decode, which holds in a stall). The flop resets to 0, the
value of the old function in reset. Commit ``c653d3a``.

Checks on the change:

* ``python3 tests/trace_match.py``: TRACE MATCH over 74,020 cycles of the workload.
* ``signoff run --only lock,design,bench,mutants,coverage``: pass.
* ``tests/formal/pass_stall.sby`` (SBY, smtbmc with z3): the flop equals the old
  function in every cycle, proved by 1-induction in about 1.5 s on the sequencer,
  peak unit and decision FIFO with free inputs. The proof failed as expected on a
  harness with the threshold off by one, on an RTL copy that used the present
  ``first_cycle``, and on a flop that reset to 1.

After
-----

Placed database of RTL ``c653d3a`` (run place24b):

.. code-block:: text

   worst slack through pass_stall 4.408 ns, endpoint u_win0/read_data[8]$_DFFE_PN_/D
   u_pass_seq/pass_stall$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_4)   11.40    8.71    2.69 (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - Into the stall decision (ns)
     - Stall to its loads (ns)
     - Block WNS func (ns)
   * - place24a, combinational
     - 2.253 (one path)
     - 2.253 (one path)
     - +0.203
   * - place24b, registered
     - 2.69
     - 4.408
     - +0.055

The loads now get the stall from a flop at the start of the cycle, with 4.4 ns to
spare. The flop's own input path carries the next-state logic of the FIFO count and
the peak unit's drain, and has 2.69 ns. Block WNS moved by 0.15 ns because the
placer ran on a new netlist; the worst path is the peak unit's lane-result select,
not the stall (see ``placement.rst``). These are placement figures with ideal clocks,
and the second technique of the plan (encoded output sets) was not needed.

One-hot port B select
---------------------

Sign-off on route24d (RTL ``283435a``) failed setup at ss by 0.333 ns at one
endpoint, from ``u_peak_unit/b_entry[4]`` to ``u_regen1/amp_q[17]``: the table's
port B still read through a binary 24-way select. Port B now reads through
``slot_b_select``, a one-hot register loaded at seed from the queue's second entry,
as port A does (commit ``2d01710``). ``tests/formal/peak_select.sby`` proves the
AND-OR read equal to the binary one and fails on a copy that loads the register from
the queue's first entry. ``tests/trace_match.py`` gives TRACE MATCH over 74,020
cycles. Synthesis fell from 79,066 to 78,072 cells.

The stall path, from ``make report`` on the placed database of each run (ideal
clocks, placement parasitics, ss):

.. list-table::
   :header-rows: 1

   * - Run
     - Into the stall decision (ns)
     - Stall to its loads (ns)
     - Block WNS func (ns)
   * - place24c, RTL ``283435a`` before the SRAM test-mode deselect
     - 1.621
     - 4.691
     - +0.812
   * - place24e, RTL ``2d01710``, frozen outline
     - 0.498
     - 4.230
     - +0.498

The change does not touch the stall logic, and the stall decision's input path is
now the worst path of the block at placement:

.. code-block:: text

   0.498     34     1530      34%  u_peak_unit/slot_taken[1]$_DFF_PN0_/Q -> u_pass_seq/pass_stall$_DFF_PN0_/D

It runs from the peak unit's slot flags through the decision FIFO's next count to the
flop (34 cells, 1.5 mm), and the new placement spread those units further apart.
After the clock tree the flop is clocked about 0.5 ns before the registers that
launch it (5.04 against 5.53 ns at ss on 4_cts), which left +0.074 ns. The ECO stage
on the routed database puts a ``clkdlybuf4s15_1`` on the flop's clock pin, since its
output paths keep over 4 ns.

Route24g and revision B
-----------------------

``flow/report_stall.tcl`` on the routed databases, with the propagated tree and the
ss SPEF of each sign-off run (``func``, ss_100C_1v60):

.. list-table::
   :header-rows: 1

   * - Layout
     - Into the stall decision (ns)
     - Stall to its loads (ns)
     - Block WNS func at ss (ns)
   * - Route24g, revision A, without the ECO stage
     - 0.158
     - 3.581
     - -0.218
   * - Revision B, ECO on route24g's final layout
     - 0.158
     - 3.582
     - see ``revb.rst``

The worst path into the decision runs from ``u_peak_unit/slot_valid[1]`` through the
sequencer's OR of the stall terms to ``u_pass_seq/pass_stall``, in both revisions.
Revision A already compares the decision FIFO's count with a STALL_THR register in
the sequencer, which takes its value from the register block at each load pass and
was fed by a tie cell through a buffer. The ECO drives that buffer from the new
STALL_THR flops instead, so the compare logic and the stall path keep their cells and
wires, and the slack into the decision does not change. Revision B has no placement
of its own: its cells are revision A's spares, placed with route24g's placement.

Route24n
--------

In route24n the stall decision's input path is the block's worst setup path at ss
in both revisions: ``u_peak_unit/slot_taken[1]`` to ``u_pass_seq/pass_stall``,
+0.058 ns in sign-off's report of each level (route24m: +0.120 ns, on another
path). The clock trim made the stall flop's useful-skew delay cell faster: sign-off
clocks the flop at 5.189 ns and the launching flop at 5.731 ns at ss (route24m 5.374
and 5.666 ns). The paths out of the stall flop were not measured in route24n;
``flow/report_stall.tcl`` was not run on it.
