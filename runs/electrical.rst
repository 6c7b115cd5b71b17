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

ECO stage on route24g's routed database, second attempt
--------------------------------------------------------

The ECO stage was taken up again on route24g's routed database (``5_2_route.odb``
of the clean build of ``5e74bee``), in five runs of ``flow/eco_route.tcl`` at six
threads. Each change below came from the run before it.

Extraction. The stage had timed the routed database on one SPEF from the
platform's single rule file, and the platform's technology LEF gives the cut
layers no resistance. It read +0.113 ns of setup at ss where sign-off read
-0.218 ns, and -0.118 ns of hold at ff where sign-off read +0.021 ns, so it repaired
hold that was met (48 buffers) and left the setup miss. ``flow/extract.tcl`` now
extracts each corner in a session of its own with the kit's rules of that corner
(max for ss, nom for tt, min for ff) and the via resistances of the kit's nominal
technology LEF, and the stage reads the three files with ``read_spef -corner``.
It then reads sign-off's figures: setup -0.218 ns at ss on the same endpoint, and
620 slew pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edits
     - Router
   * - 1
     - corner extraction; clock fixes (below); hold without margin
     - 112 cells added or resized, 207 nets rerouted; of the cells, 29 in
       x = 800 to 1,000 um, y = 0 to 200 um, ten of them new ``clkdlybuf4s15_1``
       fanout buffers
     - 8,805, 5,021, 3,972 violations after iterations 1 to 3; stopped
   * - 2
     - delay cells kept out of the slew and setup repairs
     - 116 cells, 211 nets: the fanout limit still bought 71 buffers, since the
       spares' tie nets (62 inputs) kept it in force
     - stopped before the route
   * - 3
     - the fanout limit lifted once no net is over it without its diodes (tie nets
       aside)
     - 57 cells, 125 nets
     - 7,403, 4,087, 3,292, 3,075; the third iteration's report had 3,149 of its
       3,292 markers in x = 800 to 1,000 um, y = 0 to 100 um (2,763 shorts,
       521 spacing, on met1 and met2); stopped
   * - 4
     - antenna diodes removed from every net over 90% of the slew limit (858 diodes
       on 43 nets)
     - 23 cells, 98 nets
     - 3,415, 1,623, 1,360, 843, 300, 144, 81, 54, 3, 0: complete in ten
       iterations; then ``repair_antennas`` stopped with a segmentation fault in
       ``RepairAntennas::setDiodeLoc``, in the same session
   * - 5
     - antenna rounds in a session of their own (``flow/eco_antenna.tcl``), up to
       three, with the diodes renamed first
     - as run 4
     - as run 4; then three antenna rounds of 15, 6 and 1 nets (84, 63 and 1
       diodes), each routed to 0 violations, and a last check with no net over
       the ratio

The crash of run 4 came back in a fresh session, so it was not the session's state:
``repair_antennas`` names each new diode ``ANTENNA_<n>`` from a count of the
diodes there are, and after the removal the names had gaps, so a new name could
meet an old one. With the diodes renamed ``ANTENNA_0`` onwards first, the rounds ran.
That cause is read from the tool's naming and the crash's place; the tool's
source was not read.

The clock fixes of run 1 onwards:

* ``clkdelay_38419057``, a ``clkdlybuf4s15_1`` that the tree step had placed away
  from the leaf buffer it feeds, drove that wire itself (0.953 ns at ss, 0.78 ns of
  output slew). It is the only one of the tree's 345 delay cells with over 0.4 ns
  of output slew, and it became a ``clkbuf_2``. The downlink stage registers behind
  it had arrived 0.87 ns after the mean of the port registers.
* 15 clock nets with a register or macro pin over 0.2 ns of slew at ss were routed
  again with the clock layers set to met3 and met4. On
  ``clknet_4_0__leaf_g_lane[8].u_lane/gated_clk`` the router still laid 333 of
  887 um on met1 and 114 um on met2, and the worst sink went from 199.2 to
  197.1 ps at tt only.

Sign-off of route24g-e1, route24g's routed database after run 5 with fill, final
views and GDS by the flow's stage scripts (``runs/reports/signoff_route24g_e1.txt``,
not recorded):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route24g
     - Route24g-e1
   * - Setup WNS at ss
     - -0.218 ns, 26 endpoints
     - +0.063 ns (met in both modes at every corner)
   * - Hold WNS
     - +0.021 ns
     - +0.024 ns
   * - Slew pins over the limit at ss / tt / ff
     - 620 / 127 / 0
     - 25 / 12 / 12
   * - Capacitance pins over
     - 0
     - 4 at ss and tt, 1 at ff
   * - Antenna nets
     - 2
     - 0
   * - Port-register skew at ss
     - 0.869 ns (limit 0.5)
     - within the limit
   * - Clock-pin slew at tt
     - 199.2 ps, 15 pins
     - 197.1 ps, 15 pins
   * - DRC, LVS, routing, IR, power
     - pass (168.4 mW)
     - pass (168.2 mW)

The slack and antenna groups then failed only because their pending rows had
nothing left to hold, and the record group because setup had moved by more than
its 0.25 ns tolerance from the recorded figure. What is left of the slew misses:
the ECO's own long-wire buffers (``wire21260``, ``u_win3/wire21261`` to ``21263``)
drive 143 to 237 fF and 2.6 to 4.4 ns of slew at ss towards SRAM pin drivers: the
repair placed them on nets it could time only with the routed wires of the net
before the split, and their new nets had no wires at all in that session
(EST-0027). The inputs of six leaf clock buffers (``clkbuf_leaf_3``, 4, 6, 7, 460
and 464) stay at 0.86 to 0.97 ns at ss, as on route24g: the repair leaves clock
nets alone, and the first round did not route their nets again.

A second round of the stage, reading the first round's extraction (route24g-e2, six
threads), removed 63 diodes from six nets, resized 4 cells and added 7 buffers
(11 cells, 19 nets rerouted, router 0 violations, antenna rounds 5 nets then none).
Sign-off of its layout (not recorded) found it worse: 41 slew pins at ss (worst
3.042 ns at ``u_win3/sram_pin_buffer_39017280/A`` behind the round's new
``u_win3/wire21267``, 165 fF), and a port-register skew miss that route24g-e1 did
not have (``u_apb_bridge/rdata_q[25]`` 0.727 ns after the mean, against 0.5 ns). Its
repair puts long-wire buffers on nets that it cannot time in the same way as the
first round's. The flow therefore runs one round. The first round now also routes
again every clock net with a pin over 0.6 ns of slew at ss, for the six leaf
buffer inputs; that change was first run in route24h.

The SRAM pin nets that carry these buffers want a repair that sees their routed
length: a slew repair on global-route estimates before the detailed route (as in
the global route stage, whose last repair came before the antenna diodes), or
repeaters placed by their own legal sites as revision B's ECO does. Neither was
run.

Route24h: one make signoff from a clean checkout
------------------------------------------------

Route24h is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty
``build/``, at eight threads. It started at ``f4d66ad`` and was stopped once
detailed routing had ended, since the ECO stage was being changed; every stage up
to there has the same inputs at ``fd8c18f``, at which it went on (two starts of
the ECO stage at ``d8aeeed`` were stopped, one to add ``--record``, one when the
stage went back to one round). Its detailed route repeated route24g's violation
counts iteration for iteration (90,010 in the first, 0 after the antenna rounds),
and its global route the same slack (+0.080 ns at ss, -0.071 ns hold at ff on
estimates).

The ECO stage (one round, eight threads) swapped the same delay cell, removed the
same 858 diodes from 43 nets, resized or added 23 cells and rerouted 103 nets,
among them 22 clock nets: the 15 of route24g-e1 and seven upper nets with a pin
over 0.6 ns at ss. Its route took 15 iterations to reach 0 (3,485, 1,584, 1,289,
666, 637, 634, 557, 557, 537, 312, 71, 48, 29, 29, 0), where route24g-e1 at six
threads took ten. The antenna stage's three rounds (13, 3 and 2 nets; 72, 23 and 12
diodes) each routed to 0 and left two nets over the ratio.

Its sign-off (``runs/reports/signoff_route24h.txt``):

* slack passes (setup and hold at every corner in both modes);
* antenna fails on those two nets, both at the south end of the macro channel:
  ``net17586`` on met3 at ``output17587/A`` (413 against 400) and ``net14988`` on
  met3 at ``u_dl_pipe/dl_out[83]/D`` (5,925 against 5,149). There was no pending
  row for it, since route24g-e1 had passed;
* electrical stays open with 36 slew pins at ss and 4 capacitance pins: the ECO's
  four ``clkbuf_1`` long-wire buffers as on route24g-e1, the six leaf buffer inputs
  (0.85 to 0.96 ns, so rerouting their nets did not mend them), and the inputs of
  five tree delay cells (``clkdelay_82319496`` and others, up to 1.20 ns) that
  route24g-e1 did not have;
* clocks stay open: clock-pin slew at tt 197.0 ps on 15 pins, and
  ``u_apb_bridge/rdata_q[25]`` 0.666 ns after the port registers' mean.

The seven extra clock nets brought the last two without mending what they aimed
at, so the flow takes only the 15 register and macro leaves again (``941e1bf``).
The antenna stage now repairs 20% under the limit and runs up to five rounds.

Two runs after route24h
-----------------------

Route24h-a is route24h's ECO route (``5_3_eco1_route.odb``) taken through the
antenna stage as now committed (repairs aiming 20% under the limit, up to five
rounds; six threads), then fill, final views and GDS. The rounds found 13, 7, 3
and 0 nets (230, 57 and 4 diodes), and sign-off's antenna group found no net over
its rule; the ``ulrx:antenna`` row was then removed from the pending list. The
rest of its sign-off (``runs/reports/signoff_route24h_a.txt``, not recorded) is
route24h's: DRC, LVS, routing, slack and the record pass; electrical (37 slew pins
at ss) and clocks (clock-pin slew at tt, ``u_apb_bridge/rdata_q[25]`` 0.670 ns from
the port registers' mean) are open.

Route24g-e3 is route24g's routed database through the ECO stage with the slew
repair's buffers made ``buf_8`` (commit ``8377221``), still with route24h's
reroute of the seven upper clock nets and the antenna stage's three rounds
without a margin (six threads). Sign-off (not recorded):

* capacitance passes at every corner, and slew at ff; the four long-wire buffers'
  nets are mended but one, ``u_res3/place14315/A``, which went from 4.383 to
  0.762 ns at ss;
* slew at ss has 26 pins (7 at tt), 18 of them on clock nets: the inputs of six
  tree delay cells (``clkdelay_82319496`` and five others, 0.97 to 1.22 ns, with
  antenna diodes that the rounds hung on the rerouted upper clock nets) and the six
  leaf buffer inputs; the other 8 are ``u_res3/place14315/A`` with its diode, and
  ``fanout21160/A``, ``fanout21161/A``, ``u_regs/place16682/A``,
  ``u_regs/place16688/A``, ``place16723/A`` and ``place16729/A`` at 0.76 to
  0.82 ns, nets that the repair read under its margin;
* antenna fails on one net (``net17878``, 412 against 400 on met3), as the three
  rounds without a margin left it.

With the upper clock nets left alone (as committed since ``941e1bf``), the
delay-cell inputs should fall back to route24g-e1's state, where they were not
over; that, and the six leaf buffer inputs, is for the next run.

ECO trials on route24h's routed database
----------------------------------------

Route24h's sign-off left three kinds of slew pin at ss: the inputs of six leaf
clock buffers on ``clknet_6_32_0_clk_regs`` (0.84 to 0.95 ns), the inputs of tree
delay cells on ``clknet_6_15_0_clk_regs`` (up to 1.20 ns), and six data nets at
0.76 to 0.82 ns; and 15 clock pins over 150 ps at tt. A trial script read the
nets behind them in the ECO stage's own extraction of route24h's
``5_2_route.odb`` at max RC (wire R is the sum of the net's resistors):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads and extent
     - Wire R and C (max RC)
   * - ``clknet_6_32_0_clk_regs``
     - ``clkbuf_16``
     - 7 leaf buffers, 1,360 x 683 um
     - 3.27 kohm, 0.40 pF
   * - ``clknet_6_15_0_clk_regs``
     - ``clkbuf_16``
     - 6 tree delay cells, 648 x 979 um
     - 3.76 kohm, 0.33 pF
   * - ``u_regs/net18252``
     - ``buf_16``
     - 1 (``buf_12``), 1,150 um
     - 2.11 kohm, 0.27 pF
   * - ``net18161``
     - ``buf_16``
     - 2 (fanout cells), 979 um
     - 2.12 kohm, 0.26 pF

Each driver is the largest of its kind, and each net has about 2 kohm or more of
wire, so the wire's own RC sets the slew. The guides of
``clknet_6_32_0_clk_regs`` lie on met1 and met2 for three quarters of their
length. The slew repair of the ECO stage reads these nets over the limit and
leaves them; we read that as its wire sizing by the estimate's layer, which was
not traced in its code.

Five trials of the ECO stage ran on route24h's ``5_2_route.odb`` with its
extraction, at six threads (route24h-t7e at four), each in a clone of its own:

* route24h-t7: a ``buf_8`` halfway along each long data net (the middle of its
  far loads and its driver; the legaliser moved two of them about 210 um into the
  nearest channel, which kept the two halves about equal); a clock repeater on
  each of the two upper clock nets; and the leaf drivers of the 15 leaves with a
  register or macro clock pin over 0.2 ns at ss moved to the middle of their
  sinks. Sign-off (antenna, slack, clocks, electrical and routing only): the six
  data nets passed; the moved drivers made clock-pin slew worse (219 ps at tt, 36
  pins) and their inputs 0.87 to 1.16 ns at ss, since the delay cells that feed
  them then drove longer wires; hold failed by 0.357 ns at ss on lane scan paths
  (``g_lane[17]`` to ``g_lane[19]``), and a port register came 0.858 ns after the
  mean. The clock repeaters had become ``buf_8`` by the stage's own swap of new
  buffers, and their nets were routed on met1 and met2 (2.2 to 2.4 kohm).
* route24h-t7b (moves kept, repeaters left as ``clkbuf_16``) was stopped in its
  antenna stage once route24h-t7 had shown the moves to be wrong.
* route24h-t7c: no moves and no clock repeaters; the 15 leaves and the two upper
  nets listed for a reroute on met3 and met4, with each driver taken off its net
  and put back so that the global router would route them again. Before the
  antenna stage, an extraction of its ECO route read the same 18 clock pins over
  150 ps at tt (worst 197 ps) and the same delay-cell inputs on
  ``clknet_6_15_0_clk_regs`` (1.17 ns at ss); only ``clknet_6_32_0_clk_regs`` had
  moved to met3 and met4. Its run was stopped there. Why is in
  ``runs/clock_tree.rst``, "Why the ECO's clock reroutes changed nothing".
* route24h-t7d, the stage as committed in ``31f5c87``: the data repeaters
  (``buf_8``), the two upper clock nets (a load over 0.70 ns at ss) marked as
  changed by a diode that is added and removed, and routed again on met3 and
  met4, and the slew repair's own buffers made ``buf_16``. An extraction of its
  ECO route, before the antenna stage, read no slew pin over 0.75 ns at ss apart
  from the SRAM pins that the specification lists, and 18 clock pins over 150 ps
  at tt (worst 199 ps, ``g_lane[8].u_lane/result_q[12]``). Its antenna stage ran
  five rounds (23, 10, 4, 1 and 1 nets) and left one net. Sign-off of its layout
  (antenna, slack, clocks, electrical and routing only, not recorded;
  ``runs/reports/signoff_route24h_t7d.txt``): electrical passes at every corner
  in both modes, with nothing left under its pending row, which was then removed;
  slack passes (45 of 45 items); the port-register skew passes; clock-pin slew at
  tt fails on 15 pins (199.1 ps); and antenna fails on ``net17653`` on met3 at
  ``u_dl_pipe/dl_out[68]`` (ratio 518.5 against 400), a scan net at the south end
  of the macro channel that the fifth round's route made.
* route24h-t7e: route24h-t7d with the 15 leaves of the first trial given a
  non-default rule of double width on met1 to met4 (default spacing), marked as
  changed and routed again. An extraction of its ECO route read 37 clock pins over
  150 ps at tt (worst 207 ps), against 18 (199 ps) without the rule: the leaf of
  ``g_lane[8]`` came out with 30% less wire resistance (683 against 963 ohm, summed)
  and 6% more capacitance, and its worst sink was slower. The run was stopped in
  its antenna stage.

Route24i: make signoff from a clean checkout with the new ECO stage
-------------------------------------------------------------------

Route24i is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty
``build/``, at eight threads. It started at ``f1e6ed8``; a watcher stopped it once
detailed routing had ended, and it went on at ``31f5c87`` (the ECO stage of
route24h-t7d; ``417d02c`` brought only records and the pending list before its
sign-off began). Every stage up to detailed routing has the same inputs at both
commits, and its ``5_2_route.odb`` is byte for byte route24h's. Its ECO route
(``5_3_eco1_route.odb``) is byte for byte route24h-t7d's, which ran at six
threads.

The ECO stage read 620 slew pins before it (its count at any corner), setup
-0.218 ns and hold -0.046 ns; it swapped one delay cell, routed the two upper clock
nets again on met3 and met4, removed 858 diodes from 43 nets, made the slew
repair's 4 buffers ``buf_16``, added 6 data repeaters, resized or added 29 cells in
all and rerouted 95 nets. Its detailed
route reached 0 violations in 11 iterations (3,387 at the first). The antenna
stage's five rounds found 23, 10, 4, 1 and 1 nets (271, 88, 19, 13 and 8 diodes)
and left ``net17653``, as in route24h-t7d.

Its sign-off (``runs/reports/signoff_route24i.txt``, recorded in
``runs/signoff.csv``) is SIGNOFF FAIL with 26 groups passed: antenna fails on that
one net (``net17653`` on met3 at ``u_dl_pipe/dl_out[68]``, ratio 518.5 against 400)
and clocks is open on clock-pin slew at tt (199.1 ps on 15 of 8,040 pins).
Electrical (open since route24d), slack, DRC, LVS, routing, equivalence, IR,
power, the bench, mutants and coverage pass.

Route24i-a takes route24i's ``5_3_eco.odb`` through one more session of the
antenna stage as committed in ``1ef2ea7`` (up to eight rounds; six threads), then
fill, final views, GDS and the whole sign-off run
(``runs/reports/signoff_route24i_a.txt``, not recorded). Its rounds found 1 net
(2 diodes) and then none, and sign-off's antenna group passes; but electrical then
fails on one net, ``net17627``, which the round routed again: the
``sdfxtp_1`` output of ``u_dl_pipe/dl_out[31]`` drives an output buffer, a scan
input and the two diodes at the die's south edge, and reads 1.029 ns at ss. The
antenna rounds know no slew limit, so a net that they route again is not
repaired for slew afterwards; a slew check and repair of the nets that the rounds
touched is the next measure, and it was not written.

Slew after the antenna rounds (trial t8b) and weak drivers
----------------------------------------------------------

Trial t8b took route24i-a's ``5_3_eco.odb`` (its antenna result, with
``net17627`` at 1.029 ns at ss) through the slew repair of ``367b4ce``
(``flow/eco_slew.tcl``, extraction at each corner first), one more antenna session,
fill, final views, GDS and the antenna, slack, clocks, electrical and routing groups
of sign-off (four threads, not recorded):

* The slew repair found two nets over 0.70 ns at ss. ``net17627``'s ``sdfxtp_1``
  became an ``sdfxtp_4`` (0.329 ns on the session's extraction); five nets were
  rerouted and the incremental route ended with no violation (1,230 s, 9.2 GB).
  The other net, ``clknet_6_32_0_clk_regs`` at 0.704 ns, is a clock net: a first
  try gave it a ``buf_16`` inside the tree and was stopped before routing, and
  clock nets are now listed and left.
* The antenna session's rounds found 3, 3, 1, 2 and 0 nets: each rerouted its
  neighbours at the south end of the macro channel, and ``net17682``
  (``u_dl_pipe/dl_out[94]``) broke the rule first at its output buffer and, once
  mended there, at its scan input.
* Sign-off: antenna, slack (setup +0.064 ns, hold +0.010 ns) and routing pass.
  Electrical fails on 5 pins at ss in both modes, all on ``net17682``: its
  ``sdfxtp_2`` now drives the rerouted wire and its diodes at 0.771 ns
  (``ANTENNA_10234/DIODE``, ``output17683/A``). Clocks is open on route24i's tree.

So each antenna session can leave a slew miss where the one before it left none,
and both misses seen were a ``u_dl_pipe/dl_out`` flop into an output port's buffer
at the die's south edge, whose nets crowd the channel's mouth. ``net17682`` read
under 0.60 ns before the rounds; its detour made the miss, not its length: only 6
of the 199 nets into output port buffers span more than 400 um.

Resizing those drivers before the antenna rounds was tried twice in route24j's
ECO stage (route24j's own ``5_2_route.odb``, eight threads) and dropped:

* ``f97618b``: the driver of every net into an output port's buffer and of every
  other data net over 0.60 ns at ss took the largest drive of its cell, 242
  drivers (200 and 42). With every other cell held in place, legalisation moved
  197 cells up to 65 um (median 22 um), and the incremental route stopped at 2,523
  violations (2,269 shorts) that 60 more iterations did not reduce.
* ``7830743``: the same, but only where the larger cell fits in its row in place:
  90 drivers (71 and 19; 160 without room), 36 cells moved (median 1.4 um). The
  route still stopped, at 2,193 violations, 1,319 of them within the 200 um
  square at the macro channel's south end, where the dl_out flops and the port
  buffers sit.

``fd5af54`` keeps the ECO as route24i ran it. The slew repair after the antenna
rounds resizes a driver of a data net over 0.70 ns at ss only where its larger cell
fits in place, and gives a net still over 0.70 ns a ``buf_16`` repeater halfway.

The ECO's incremental route on route24j, and the retry
------------------------------------------------------

With the resizing taken out (``fd5af54``), route24j's ECO made 39 edits (three
upper clock nets routed again on met3 and met4, 489 diodes removed from 28 nets,
111 nets rerouted, and 23 more cleared around a pin without an access point), and
its incremental route still stopped: 5,017, 2,984 and 2,220 violations in the
first iterations, then 1,691 (1,544 shorts, 141 spacing, 6 cut shorts) for 50
iterations. 1,084 of them lie in the 200 um square at the macro channel's south end
(x 800 to 1,000 um, y 0 to 200 um), among the port nets into the south edge's
output buffers. That square holds 1,122 antenna diodes in route24j's routed
database (1,238 in route24i's), 381 tap cells and 135 scan flops: it is the
crowded mouth where the dl_out nets leave the channel. Route24i's ECO, with 95 nets
rerouted there, converged in 11 iterations.

A session of its own on that result (a trial script) marked the 465 nets named in
the violations as changed for the global router, removed their wires, and ran
the incremental global route and the detailed route again: 4,106, 1,654, 1,299,
618 and so on to 0 violations in 14 iterations (eight threads). The nets had kept
the guides that the first incremental global route gave them. ``2909b6a`` puts that
retry into the ECO's own session, up to three times. Route24j goes on from the
retry's result, by hand at ``fd5af54`` ("Route24j" below).

Route24j
--------

Route24j is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty
``build/``, at eight threads, with two stops. Synthesis and placement ran at
``04a12ab`` (``3_place.odb`` byte for byte route24i's); the tree step to detailed
routing at ``7e58a51`` (leaf split and SRAM clock branches, balanced on met3): the
global route stage ended at setup -0.244 ns at ss and hold -0.017 / -0.055 ns at
tt / ff (route24i: +0.080, -0.037 / -0.071), and the detailed route at 0
violations (5,199 s). Its ECO stage ran three times, at ``f97618b``, ``7830743`` and
``fd5af54``, and each incremental route stopped (above). From the retry's result
the ECO stage's remaining sessions of ``fd5af54`` then ran by hand at nine
threads: the antenna rounds found 12, 6, 4, 1 and 0 nets. The slew repair's
extraction read 10 slew pins and setup -1.084 ns at ss before it, where the ECO
session's own repair had ended at +0.113 ns on the routes before the retry. The
worst path, ``u_peak_unit/first_free[6]`` to ``u_peak_table/amp_q_q[292]``, has
0.566 ns of clock skew against it (launch 5.690 ns, capture 5.124 ns) and a chain
of eight ``clkbuf_2`` wire buffers (about 2.9 ns). Two clock nets read over 0.70 ns
at ss there (``clknet_6_33_0_clk_regs`` 0.835 ns). Which of the retry's reroutes
and the antenna rounds made the path this slow was not found before this record.
Route24j's tree is the met3-balanced one, whose register skew read 0.997 ns at ss
on its global route (trial t8e); the met2 balancing (``c182670``) came after it.

Its sign-off (``runs/reports/signoff_route24j.txt``, recorded in
``runs/signoff.csv``; 9 threads) is SIGNOFF FAIL with 25 groups passed:

* Clocks: clock-pin slew at tt is 125.8 ps, 0 of 8,040 pins over 150 ps, the first
  time it passes (199.1 ps on 15 pins in route24i); the port-register skew is
  0.341 ns at ss. The group fails only because the pending row for clock-pin slew
  has nothing left under it; the row is removed.
* Slack: setup -0.751 ns at ss in func, 46 of 16,517 endpoints, all on the path
  above; hold +0.052 ns.
* Electrical: 6 pins over the slew limit at ss in both modes, all on the upper clock
  net ``clknet_6_33_0_clk_regs`` (``clkbuf_leaf_8_clk_regs/A`` 0.835 ns and the SRAM
  branch buffer ``sram_clock_buffer_10/A`` 0.835 ns), which the ECO had routed again
  on met3 and met4 and the slew repair lists and leaves.
* Antenna, routing, DRC, LVS, equivalence, IR, power, the bench, mutants, coverage
  and the rest pass.

The own checks (``runs/reports/own_checks_route24j.txt``) pass but the clock tree:
register skew 0.743 / 0.466 / 0.339 ns at ss / tt / ff, SRAM clock pins up to
+0.252 / +0.219 / +0.187 ns from the register mean (route24i: 0.723 ns and +0.344 ns
at ss). The failing setup path and the clock net both come from the tree's skew
and its long upper nets; the met2 balancing, which takes the skew at ss of the
detailed route from 1.144 to 0.736 ns (trial t8f), is for the next clean run.

Setup by sizing in place (trials t9b and t9d)
---------------------------------------------

Route24j's failing setup path (above) runs through cells that the ECO stage could
have sized: the eight ``clkbuf_2`` repeaters of the global route stage, each
0.31 to 0.38 ns at ss. The ECO's ``repair_timing`` did not, since it reckons with
buffers and clones whose new nets it cannot time (EST-0027): it read +0.113 ns
at ss after its repair, and the antenna rounds ended at -1.084 ns.

``size_for_setup`` (SETUP BY SIZING IN PLACE in ``flow/eco_setup.tcl``) runs
``repair_timing -setup`` with buffering, cloning, pin swaps, buffer removal and
downsizing all off, so every net keeps its extracted wire and the session's
figures hold after the route. Each cell that it sizes is put back, and its larger
cell is kept only where it fits in its row in place (``resize_in_place``); a cell
without room is held (``set_dont_touch``) for the next of up to four passes, so
that the repair looks for another cell on the path. It replaces the ECO's
``repair_timing -setup`` (margin 0.10 ns) and runs in the slew repair after the
antenna rounds (margin 0.10 ns, for the antenna session after it).

Both trials read route24j's antenna rounds' result (``5_3_eco1_antenna.odb``)
with its extraction at each corner, at four and three threads:

.. list-table::
   :header-rows: 1

   * - Setup WNS at ss in the slew repair's session
     - Figure (ns)
   * - Before the repair (route24j)
     - -1.084
   * - T9b: one pass, 12 cells sized; the 8 that fit kept
     - -0.149
   * - T9d: pass 2, 4 more kept, 4 without room held
     - +0.022
   * - T9d: pass 3, 2 more kept, none without room
     - +0.121

T9b went on through ``flow/eco_finish.tcl``: 10 cells added or resized, and the
incremental detailed route ended at 0 violations. T9d stopped after the repair
(``report_checks``: worst path +0.121 ns). Neither was extracted again or taken
to sign-off; the next clean run carries the stage.

A third change was tried and dropped. Kept out of the global route stage's slew
and setup repairs (where it put a ``clkdlybuf4s15_1`` in as a fanout buffer,
``fanout21006`` on the path above), with ``set_dont_use`` on the delay cells and
``unset_dont_use`` ahead of each hold repair, the stage took 2,825 s in place of
1,569 s (trial t9a against t8f, same placement and tree step but for the far
subtrees in runs/clock_tree.rst); its first hold repair alone ran about 30
minutes. The setup at its end was +0.067 ns at ss (t8f: +0.046 ns). T9a ran
beside three other runs, 20 threads on 15 cores; the same stage without the
exclusion, alone at eight threads (trial t9a2), took 1,467 s, so the load and
the exclusion were not told apart. It was dropped for the time it may cost;
sizing in the ECO serves the path instead.

Route24k's ECO route and a reroute in a session of its own (trial t9i)
----------------------------------------------------------------------

Route24k is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone at eight
threads: synthesis and placement at ``73aac09`` (``3_place.odb`` byte for byte
route24j's), then a stop, and the tree step onwards at ``942cab3`` (far subtrees,
setup by sizing in place). Its ECO session read setup -0.390 ns at ss, 437 slew
and 2 capacitance pins before its repairs; sizing in place took setup to
-0.246, then -0.031 ns in two passes (15 cells kept, 11 without room), and a
third pass found no move. Its incremental route ended at 620 violations (563
shorts), spread over the die along long rerouted nets: the upper clock nets
``clknet_6_32_0_clk_regs`` and ``clknet_6_15_0_clk_regs`` (routed again on met3
and met4, with ``clknet_6_13_0_clk_regs``), the data repeater nets and
``u_peak_table/net5818``. The three retries from fresh global routes in the same
session each ended at exactly 620.

Trial t9i read that result in a session of its own (``flow/eco_reroute.tcl``,
four threads): the 277 nets named in the violations, with their wires removed and
routed again from fresh global routes, reached 0 violations in 7 iterations
(2,270 after the first).
Route24k's own antenna session, which also reads the database in a session of its
own, ended at 0 violations on the stuck route as well (its first round's detailed
route went from 12 to 0), so route24k goes on unchanged. The reroute is now a
stage after the ECO and after the slew repair (``5904bff``), and the in-session
retries are gone.

Route24m's ECO, the release run
-------------------------------

Route24m (``make signoff`` in a clean clone of ``0f1be7e`` at eight threads) built
a detailed route byte for byte route24k's, so its ECO session read the same
figures: setup -0.390 ns at ss, 437 slew and 2 capacitance pins before its
repairs, and -0.031 ns after two passes of sizing in place. Without the in-session
retries the session took 841 s against route24k's 1,918 s. Its incremental route
again ended at 620 violations, and the reroute stage, in a session of its own,
routed the 277 nets named in them again and ended at 0 (385 s).

The antenna session then ran three rounds: 12 nets over the ratio took 189 diodes
(route back to 0 violations), 8 nets took 40, and 1 net took 7, after which no
net was over. The slew stage read 0 slew and 0 capacitance pins and setup
+0.015 ns at ss, sized one cell up in place (+0.109 ns), put one repeater on
``u_regs/net21324`` (0.721 ns at ss), and routed to 0 violations, so its reroute
stage had nothing to do. Its antenna rounds took 2 nets and 8 diodes and ended
clean. Sign-off figures are in ``runs/release.rst``.

Route24l's ECO stopped on a padding check
-----------------------------------------

Route24l (the clean run at ``e21057a`` with the clock trim, which pulled the reroute
stage of ``5904bff`` after its detailed route) stopped in its ECO session:
``check_placement -verbose`` in ``flow/eco_finish.tcl`` failed its padding check
(DPL-0011, DPL-0033) at ``sram_tie_14``, a ``conb_1`` that the flow pads by one
site on each side. In route24l's ``5_2_route.odb``, before the ECO, the antenna
diode ``ANTENNA_9760`` already abuts the tie cell's right edge (x 1,123.32 um,
row y 1,224.0 um); the ECO locks every cell that it did not change, so its
legalisation cannot move the diode, and the check stops the stage. The diode is
not in route24l's ``5_1_grt.odb``: the detailed route stage's own antenna repair
after routing (``flow/detail_route.tcl``, 154 and 27 diodes in two rounds) put it
there, in a session that sets no padding for ``conb_1``. Route24k, whose
placement differs from route24l's only after the trim stage, passed the same
check. The run was not taken further, since the trim it tests is out of the flow
again. One fix was tried on route24l's ``5_2_route.odb`` and not kept: with the
padding set, ``detailed_placement`` moved 21 diodes (that one among them) and the
padding check passed, but the detailed route that followed, with the moved
cells' wires removed, stopped at once on a pin without an access point
(DRT-1231, ``u_peak_table/mags[416]$_DFFE_PN0P_/RESET_B``) beside a moved diode.
The weakness stays: an ECO on a routed database with such a pair stops there.
Trial t10a set the padding before the detailed route stage's ``repair_antennas``,
so that its diode placement might keep clear of ``conb_1``. It ran
``flow/detail_route.tcl`` with that one line added on route24l's ``5_1_grt.odb`` at
six threads, followed by ``check_placement -verbose`` with the padding set. The
repair inserted 154 and 27 diodes in its two rounds, as in route24l, and the check
failed in the same way (DPL-0011 at ``sram_tie_14``), with ``ANTENNA_9760`` again
abutting the tie cell's right edge. The antenna repair places its diodes without
regard to the padding, so the line was not kept.

Trial t10b repeated t10a with a hard placement blockage (``odb::dbBlockage_create``)
of one site on each side of each of the 43 ``conb_1`` cells, 86 in all, created
after reading the global route's database. ``check_placement`` passed before
routing, the antenna repair again inserted 154 and 27 diodes, and the check with
the padding passed after it: no diode abuts a tie cell. The legaliser that places
the diodes treats the blockages as obstacles, where it ignores the padding. The
blockages are not yet in the flow. They must be removed again before fill, since
the filler would leave the blocked sites empty, and the ECO's own antenna rounds
need them as well.

The blockages are now in the flow (``flow/tie_blockages.tcl``): the detailed route
stage and the ECO's antenna stage create them before their antenna rounds and
remove them before they write the database, and the stage stops (FLW-0120) if the
count of blockages then differs from the count before, which is the floorplan's
six soft channel blockages; on t12a's result with one blockage added between the
two steps it stopped with "7 placement blockages after the antenna repair, 6
before it". Trial t12a ran ``flow/eco_antenna.tcl`` with them on
route24n's ``5_3_eco1_route.odb`` (the first ECO round's reroute result) at four
threads: 86 blockages, three rounds of 12, 8 and 1 nets with 189, 40 and 7 diodes,
0 antenna nets and 0 router violations at the end, all 86 removed, and
``check_placement -verbose`` with the padding set passed, with no diode against any
of the 43 tie cells. Route24n's own stage had found the same 12 nets and inserted
the same 189 diodes in its first round. The detailed route stage's part is the
trial t10b code. No full run has yet been made with them, so the runs up to
route24o were built without them.
