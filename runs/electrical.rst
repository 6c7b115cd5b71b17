Slew and capacitance after routing
==================================

The whole sign-off run on route24d (RTL ``283435a``) failed its electrical group in
both modes:

.. code-block:: text

   slew/func/ss_100C_1v60  3358 pins over; worst u_win0/u_macro/wmask0[0] 6.702 ns (at most 0.75)
   slew/func/tt_025C_1v80  154 pins over; worst u_win0/u_macro/wmask0[0] 4.826 ns (at most 0.75)
   slew/func/ff_n40C_1v95  38 pins over; worst u_win0/u_macro/wmask0[0] 3.444 ns (at most 0.75)
   capacitance/func/ss_100C_1v60  2 pins over; worst u_regs/_1446_/Y 131.9 fF (at most 115.4), u_regs/_1466_/Y 129.2 fF

Breakdown
---------

We took the failing pins from sign-off's ``max_slew.rpt`` at ss and classed each by
the cell that drives its net in route24d's ``5_2_route.odb``. The 144 SRAM address
and write-enable pins that the report lists against the macro's own 0.04 ns are left
out here, since sign-off judges them at 0.75 ns and the own SRAM check covers them.

.. list-table::
   :header-rows: 1

   * - Driver of the net
     - Pins
     - Nets
     - Worst slew at ss (ns)
   * - Tie cell (``conb_1``)
     - 76
     - 2
     - 6.702
   * - Repair buffers (``buf_2`` to ``buf_16``)
     - 1,990
     - 179
     - 1.589
   * - Logic gates
     - 767
     - 181
     - 1.602
   * - Register outputs
     - 526
     - 75
     - 1.010

2,027 of the 3,359 pins are antenna diodes on those nets. Apart from the tie nets,
almost every pin is between 0.75 and 1.1 ns, so the nets were near the limit at the
global route's repair and crossed it afterwards.

Causes
------

* One tie cell drove the constant pins of all eight macros (the write masks and the
  tied select bits), a net of 5.1 mm across both macro columns.
* The last ``repair_design`` ran on global-route estimates, before antenna repair
  added 2,027 diodes to these nets and before the detailed router's detours. Nothing
  repaired slew on the routed wires.
* The two capacitance misses are register-file decode outputs in ``u_regs`` with the
  same history (within the limit on estimates, over it on extracted wires).

Fixes
-----

* ``flow/repair.tcl``: every SRAM pin that a tie cell drives gets its own
  ``conb_1`` 6 um from the pin (36 cells), and the shared tie cells go.
* ``flow/global_route.tcl``: ``repair_design -slew_margin 20 -cap_margin 20``.
* A new stage ``5_3_eco`` (``flow/eco_route.tcl``) on the routed database: OpenRCX
  extraction, then ``repair_design`` with 10% margins, setup and hold repair, clock
  leaf upsizing, legalisation of new and resized cells only, and an incremental
  global and detailed route of the nets whose pins changed.

A trial of the ECO stage on route24d's routed database (four threads) ran to the
incremental global route: extracted before the ECO, slow setup WNS +0.123 ns and
fast hold WNS -0.059 ns in the flow's SDC; ``repair_design`` found 640 slew
violations, inserted 338 buffers and resized 519 cells; hold repair inserted 30
buffers; 45 clock buffers were upsized; 2,322 nets went to the incremental route.
With the extraction in the same session the detailed router then stopped on
non-orthogonal wires (DRT-1010) on 89 nets, so extraction now runs in a session of
its own. The trial's detailed route was stopped after three iterations (11,933
violations) to free the cores for route24e.

Route24e
--------

Run route24e (RTL ``2d01710``, frozen outline) took the tie cells and the margins at
global route. Its ECO stage did not finish (below), so fill, the final views and the
GDS were made from the routed database and signed off as they stand:

.. list-table::
   :header-rows: 1

   * - Figure
     - route24d
     - route24e, without the ECO stage
   * - Slew pins over 0.75 ns, ss / tt / ff
     - 3,358 / 154 / 38
     - 1,004 / 20 / 0
   * - Worst slew at ss (ns)
     - 6.702 (tie net)
     - 1.381 (ANTENNA_1189/DIODE)
   * - Capacitance misses at ss
     - 2
     - 0

Extracted in the flow before the ECO, route24e had setup +0.307 ns at ss and hold
-0.086 ns at ff in the flow's SDC. In the ECO, ``repair_design`` found 134 slew
violations and inserted 225 buffers in 193 nets, hold repair inserted 34 buffers,
and 91 clock buffers were upsized; 847 nets changed.

The ECO stage on route24e:

* First run: the detailed router stopped at the start with DRT-1231 (no access point
  on ``u_peak_table/mags[416]$_DFFE_PN0P_/RESET_B``).
* Second run: the stage also removed the wires of the cells beside new cells, but it
  took every cell that was not locked (taps and other fixed cells) as changed,
  which sent 80,144 nets back to the router. We stopped it.
* Third run: neighbours of new or resized cells only (2,525 cells, 3,248 more nets),
  and a retry that clears the wires around a pin that finds no access point. It
  passed the DRT-1231 stop on the same pin after clearing 29 nets, but the router
  did not converge: 18,271 violations after the first iteration, 7,716 after the
  tenth and 7,632 after the seventeenth, when we stopped it. The tenth iteration's
  report holds 6,368 shorts and 1,316 spacing markers, mostly on met1 and met2,
  5,774 of them in the east logic region (x = 1,800 to 2,600 um) and 1,233 along
  the window column's east edge (x = 800 to 1,000 um). We have not found why they
  stay; the next step is to look at those markers against the ECO's new cells and
  the nets it cleared.

Revision B's ECO, which changes a few dozen nets, stopped on the same pin, so the
missing access point belongs to route24e's routed database, not to the ECO's new
cells. The remaining slew misses are still open, with the hold misses and the clock
slew that the same stage was to fix.

The router on its own routed database
-------------------------------------

Two trials on route24e's ``5_2_route.odb`` (three or four threads, flow commit
``6507759``), to find why the incremental route does not converge:

* The ECO stage with the clock leaf upsizing and the neighbour clearing taken out
  and the global router's layers set before its incremental start. The repairs,
  now at ss, tt and ff, inserted 225 buffers, resized 86 cells and inserted 145
  hold buffers; 920 nets went to the router. After the DRT-1231 retry the router
  still left 19,828, 11,621 and 10,933 violations after its first three
  iterations, and we stopped it.
* ``detailed_route`` on the routed database read back with no change at all. Pin
  access took 9 minutes, the first pass had 299 violations at 30% of the die, and
  the router then stopped with DRT-1231 on ``u_peak_table/mags[416]$_DFFE_PN0P_``
  ``RESET_B``, a pin that it had routed in the same database.

So the router does not take its own finished layout back as clean: the incremental
route starts from violations that no change of ours made, and revision B's ECO (39
nets) ended on 529 of them.

The cause, found on a small block: the flow scripts' gcd design in sky130hd, routed
by the stock flow (OpenROAD 26Q2, four threads), then read back and given
``detailed_route`` with no change. Its first pass found 7 violations, every one a
metal spacing beside ``clk`` or ``clknet_0_clk``, the two nets that carry the tree
builder's non-default rule (``CTS_NDR_0``, double spacing). With that rule taken off
the two nets (``setNonDefaultRule NULL``) before the same command, the first pass
found none. The router holds the rule against neighbours that its own first route
laid beside those nets; our tree has the rule on its root nets too
(``-apply_ndr root_only``), and those span the die. The ECO stage and revision B's
ECO now take the rule off before their detailed route, and the ECO stage's router
runs its usual passes again instead of stopping after 30. The root nets keep their
wires; a new wire may pass them at the default spacing, which the design rules allow.
This was not yet tried on ulrx's own routed database when it was written. The ECO stage now runs only when the extracted database
misses a limit (slew, capacitance, setup or hold at any corner) and otherwise keeps
the routed database as it is; its router stops after 30 iterations. The misses are
met before detailed routing instead, by the global route stage's margins (slew 40%,
a second repair after the antenna diodes, hold 0.1 ns at ss, tt and ff).

Route24g
--------

Route24g is a clean build of flow commit ``5e74bee`` (RTL ``2d01710``) through
detailed routing, with the ECO scripts of ``45c0f5d``. Its routed database, read back
with the clock roots' non-default rule taken off, gave the router no violation in a
whole first pass (six threads, ``detailed_route -droute_end_iter 1``), where route24e's
had given 299 in the first 30% of that pass with the rule on. So the rule was
the cause on ``ulrx`` too.

The ECO stage then ran on the extracted database:

.. code-block:: text

   slow: setup WNS 0.113 ns, hold WNS 0.167 ns
   typical: setup WNS 3.282 ns, hold WNS -0.084 ns
   fast: setup WNS 4.262 ns, hold WNS -0.118 ns
   Misses before the ECO: 604 slew, 0 capacitance, setup WNS 0.113 ns, hold WNS -0.118 ns
   [INFO RSZ-0039] Resized 33 instances.
   [INFO RSZ-0038] Inserted 64 buffers in 72 nets.
   [INFO RSZ-0032] Inserted 48 hold buffers.
   257 nets to reroute
   Non-default rule taken off 224 nets

The router found no pin without access point this time, but it did not converge:
9,987 violations after the first iteration, 4,442 after the fifth and 3,300 after
the tenth, about five minutes an iteration at eight threads. The tenth iteration's
report holds 2,502 shorts, 792 spacing and 6 cut markers, every one between two
nets, 1,865 on met1 and 1,213 on met2, and all 3,300 lie within x = 800 to 1,000 um
and y = 0 to 100 um. That is the south end of the channel between the macro
columns, where the ``dl_out`` pins, the downlink pipe's second stage and the
repair's buffer chains of long peak-table nets (``net20972``, ``net3920``) meet. We
stopped the stage there, so route24g's final layout is its routed database without
the ECO stage, and the misses below stand. The next step is to keep the ECO's new
cells and rerouted nets out of that corner, or to move the chains that crowd it.

Sign-off of route24g without the ECO stage (``runs/reports/signoff_route24g.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route24e
     - Route24g
   * - Slew misses at ss / tt
     - 1,004 / 20
     - 620 / 127 (35 nets at ss)
   * - Worst slew at ss
     - 1.381 ns
     - 1.487 ns (``ANTENNA_5540/DIODE`` on ``net20972``)
   * - Setup WNS at ss
     - +0.077 ns
     - -0.218 ns, 26 endpoints
   * - Hold WNS
     - -0.032 ns at tt, -0.020 ns at ff
     - met, +0.021 ns
   * - Antenna nets
     - 2
     - 2

The 620 slew pins sit on 35 nets. On 25 of them the driver is a
``clkdlybuf4s15_1`` with one load and 23 antenna diodes (for example ``fanout20992``
driving ``net20972``). The names show repair buffers that a later repair resized to
that delay cell (we have not traced which repair), and the antenna rounds that followed hung diodes on its long wire, after the last slew
repair. Six more have a ``buf_16`` driver (``net17883``, 44 diodes on 46 pins).
The fix for the next run is a slew repair after the last antenna round, with the
delay cells kept out of the slew repair's choices.

The setup miss runs from ``u_peak_unit/first_free[6]`` to
``u_peak_table/amp_i_q[274]``, through a chain of ten ``clkbuf_2`` and delay cells
(``wire20968`` to ``wire20975``, ``load_slew20967`` to ``load_slew20974``,
``fanout20966``) that the repair strung on one long select net. Global routing
estimated this endpoint at +0.080 ns at ss. Extracted, it arrives 0.30 ns later.
