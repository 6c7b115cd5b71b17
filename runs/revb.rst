Revision B
==========

Route24e
--------

Revision B was taken as an ECO (``flow/eco_revb.tcl``) on a copy of route24e's
final database without the ECO stage, since revision A is not signed off. Two
fixes came first: the conb_1 padding, which failed against revision A's fill in the
placement check (DPL-0033, 33 cells), is no longer set, and detailed routing retries
when a pin finds no access point (DRT-1231), as the ECO stage of revision A does.

The run of the ECO on route24e:

* The patch took its gates and flops from the spare cells, and 39 nets were
  rerouted.
* Detailed routing stopped on the pin that stopped revision A's ECO stage
  (``u_peak_table/mags[416]$_DFFE_PN0P_/RESET_B``); after clearing 41 more nets it
  ran all 64 iterations and ended with 529 violations (2,477 after the first).
* The antenna repair that follows could not place four diodes (DPL-0036,
  ``ANTENNA_9495`` to ``ANTENNA_9499``), because revision A's fill leaves no free
  site beside them, and the run stopped there.

A second run on the same database took the fill out first (``remove_fillers``), so
the antenna diodes found sites, and set the global router's layers before its
incremental start. Detailed routing again ended at 529 violations, spread over the
die (mostly met1 spacing and met3 shorts between nets, 68 of them against VDD or
VSS), and the antenna round that followed started from 832 and did not finish.

So revision B has no routed layout, no GDS and no sign-off run. The disturbance goal
in ``signoff/ulrx_revb.toml`` is now 1% of route24e's 102,490 cells (taps, fill and
decap left out), 1,024 cells. The cause of the router's violations was later found on a small block: the router
holds the clock roots' non-default rule against its own first route once the
database is read back (``electrical.rst``, "The router on its own routed database").
The ECO now takes that rule off before its detailed route.

Route24g, first run
-------------------

The ECO ran on a copy of route24g's final layout (without revision A's ECO stage),
with the router's non-default rule taken off and the hold step for the new paths
(``make revb``, ``flow/eco_revb.tcl`` of ``e33f5af``, four threads, 54 minutes):

* 19 spare cells used and the tie cell removed. The hold step found every new-path
  pin at +0.26 ns or more on route24g's SPEF and added no delay cell.
* 39 nets rerouted. Detailed routing converged in four iterations (538, 42, 34, 0
  violations), and three antenna rounds each routed clean (1,595 to 0, 221 to 0, 41
  to 0), leaving one net over its ratio.
* 104,745 cells without taps and fill, against 104,694 on route24g.
* The scan shift passes through all eight chains, chain 5 with 1,138 flops and both
  STALL_THR flops, and fails on a copy of chain 5 with one flop left out
  (``make check-scan-revb``).

``signoff run signoff/ulrx_revb.toml`` on it failed antenna (``u_win0/net20104`` on
met3, 4,793 against 4,199), electrical, slack and clocks. Slack and clocks are
revision A's misses, unchanged. Electrical adds 742 slew pins at ss, against 620 in
revision A, and 6 capacitance pins: the regs group's spares stand near the register
block's centroid, about 1.9 mm east of the APB decode at the west edge, so the
address bits that feed the CTRL decode hang 2 mm of new wire on their flops
(489 fF and a 7.06 ns edge at ``spare_regs_nor2_2_4/B`` on ``bus_addr[11]`` at ss).
Frozen, equivalence, RTL, LVS, DRC and routing pass.

Route24g, second run
--------------------

A trial of the ECO put a chain of ``buf_8`` on each new connection whose pins stand
over 400 um from their driver, one beside the driver and one every 500 um on the
straight line towards the far pins. On route24g that made 29 repeaters on six
address bits, each about 2 mm long, but the detailed placement that follows failed
on all 29 (DPL-0034). The straight lines from the APB decode to the spares cross
both macro columns, so most repeaters stood on a macro, more than the placer's
reach from a free site. Why the ones beside the drivers in the west strip failed too
was not found. The trial is not in the committed script, so ``make revb`` builds the
first run's layout, and revision B's address wires stay open. The next attempt is a
chain routed along the macro channels, or spares of the regs group placed beside
the APB decode at revision A's placement.

Route24g-e1, third run
----------------------

Two causes of the open items above were found, and the ECO script (commit
``d8aeeed``) now meets them:

* Six address bits were taken at the bridge because the script followed only the
  buffers named for ``u_regs``. A source is now the copy of the net, behind any
  chain of non-inverting buffers, whose loads come nearest to the spares: bits 2 to
  9, ``bus_valid``, ``bus_write`` and ``bus_wdata[5:4]`` are taken 84 to 136 um
  from them.
* Bits 10 and 11 reach only the bridge's own decode, so no copy of them comes near
  the spares. They get a chain of seven repeaters each, one beside each buffer of
  the longest chain that repair built for another bus net (``bus_addr[2]``) from the
  bridge to ``u_regs``, of the same cell. The first repeater trial failed placement
  because the fill stage had put decap cells (class CORE, which ``remove_fillers``
  keeps) in every gap; the script now clears decaps within 20 um of each repeater,
  and the fill after routing fills the gaps again. All 14 repeaters then placed,
  at most 9.1 um from their targets.

Revision A's wires are also read at ss, tt and ff from the kit's corner rules, as
in the ECO stage. A run of the script on route24g-e1's final layout (four threads)
used 19 spares, removed the tie cell, added the 14 repeaters and no hold cell,
routed to 0 violations and left no net over the antenna ratio
(``runs/reports/signoff_revb_route24g_e1.txt``). Its sign-off: frozen, equivalence,
RTL, LVS, routing and placement pass; slack and antenna pass, so their pending rows
were removed; electrical and clocks hold revision A's misses and no more (25 slew
pins at ss, the worst on revision A's ECO buffer ``wire21260``). The goals pass:
19 cells changed against 1,046 allowed (16 added, 3 removed, none moved or
resized), where the first run changed 5. Setup is +0.068 ns at ss.

An earlier run of the same day on that layout ended with a Tcl error after its
last step, naming a line past the end of the script it started with. The script
had been edited on disk while it ran; we take it that the run read edited lines
(not checked further), and it was not counted.

Route24h
--------

In route24h's ``make signoff``, revision B's ECO was killed by the kernel's
out-of-memory killer (12.8 GB resident) while four other runs shared the machine,
so ``signoff-revb`` failed and revision B has no sign-off run on route24h. The
target's last step, ``own-checks-revb``, built the ECO again: 19 spares, the tie
cell removed, 14 repeaters, no hold cell, antenna rounds of 3, 2 and 0 nets, and
103,979 cells without taps and fill. Its scan shift passed through all eight
chains and failed on the broken copy of the chain that holds the STALL_THR flops.

A sign-off run of that rebuilt ECO (not recorded) was started after the target
ended. The groups that had reported when this was written
(``runs/reports/signoff_revb_route24h_partial.txt``) pass, antenna, slack, frozen,
equivalence, RTL and LVS among them, except electrical and clocks, which hold
revision A's route24h misses (36 slew pins at ss; ``u_apb_bridge/rdata_q[25]``
0.667 ns from the port registers' mean; clock-pin slew at tt). DRC, goals and
the record had not reported, so there is no verdict.

Route24i
--------

In route24i's ``make signoff`` (clean checkout, continued at ``31f5c87``, its
sign-off at ``417d02c``), revision B's ECO ran on route24i's final layout at eight
threads: 19 spare cells used and one cell removed, antenna rounds of 7, 2, 2 and 0
nets, 21 cells changed in all (18 added, 3 removed, none moved or resized) against
the disturbance goal of 1% of revision A's cells. Its antenna rounds, which look at
every net, also repaired revision A's one antenna net (``net17653``).

Its sign-off (``runs/reports/signoff_revb_route24i.txt``, recorded in
``runs/signoff.csv``) is SIGNOFF OPEN with 28 groups passed and only clocks open:
clock-pin slew at tt on revision A's tree (199.1 ps on 15 of 8,040 pins), under
its pending row. Frozen, equivalence, RTL, electrical, slack (setup +0.068 ns,
hold +0.010 ns), antenna, DRC, LVS, routing, goals and the bench pass. The scan
shift check passed through every chain of revision B and failed on the copy of the
chain that holds the STALL_THR flops.

Route24j
--------

Revision B's ECO ran in route24j's ``make signoff`` on route24j's final layout
(19 spare cells used, 1 cell removed; sign-off counts 19 cells changed). Its
sign-off (``runs/reports/signoff_revb_route24j.txt``, recorded in
``runs/signoff.csv``) is SIGNOFF FAIL with 26 groups passed. Slack and electrical
fail on revision A's misses only (setup -0.751 ns at ss on the same path, six slew
pins on ``clknet_6_33_0_clk_regs``). Clocks fails only because its pending row had
nothing under it, so the row is removed. Hold is +0.052 ns, and goals pass. Revision
B's scan shift check on this layout had not ended when this record was written.

Route24k
--------

Revision B's ECO ran in route24k's ``make signoff`` on route24k's final layout.
Its sign-off (``runs/reports/signoff_revb_route24k.txt``, recorded in
``runs/signoff.csv``) is SIGNOFF PASS with 29 groups passed: setup +0.122 ns at
ss, hold +0.00004 ns, electrical, antenna, routing, DRC, LVS, equivalence with the
patched RTL, and the bench all pass. Frozen passes with 0 changes to ports, pins,
pin order, outline, placement and clock tree (its listed exceptions allow 3
placement and 4 clock-tree changes). The goals group counts 21 cells changed
against at most 1,046 (18 added, 3 removed, none resized or moved), and 126 nets
were routed again. The ECO's own session read setup +0.241 ns and hold
+0.334 / +0.086 / +0.010 ns at ss / tt / ff, and its route ended at 0 violations.

Revision B's scan shift check (``make own-checks-revb``) passes through all eight
chains of ``7_revb.odb``, chain 5 with the two STALL_THR flops at 1,138 flops, and
fails on the copy whose chain 5 leaves one flop out (the fault run).

Route24m, the release run
-------------------------

Revision B's ECO ran on route24m's final layout (19 spare cells used, the tie cell
removed, 16 repeaters for two APB address bits, 55 nets routed again). The ECO's
own session read setup +0.609 ns and hold +0.268 / +0.121 / +0.051 ns at ss /
tt / ff. Its first build was killed by the out-of-memory killer and built again
from the same inputs (``runs/release.rst``).

With the release bars (``runs/reports/signoff_revb_route24m.txt``) it is
``SIGNOFF PASS ulrx_revb: 30 passed``: setup +0.120 ns at ss, hold +0.0005 ns at
ff, frozen with its listed exceptions, equivalence with the patched RTL,
electrical, antenna, routing, DRC, LVS and the bench pass, and the record group
compares its figures with ``runs/signoff.csv``. The goals group counts 21 cells
changed against at most 1,046 (18 added, 3 removed, none moved or resized). The
record run beside it failed only because the kernel killed its routing checker
for memory. Run again alone, it is ``SIGNOFF PASS ulrx_revb: 29 passed``, recorded
in ``runs/signoff.csv``. Revision B's scan shift check passes
through all eight chains, chain 5 with the two STALL_THR flops at 1,138 flops, and
fails on the copy whose chain 5 leaves one flop out.

Route24n
--------

Revision B's ECO on route24n's final layout, the first with the clock trim, is in
``route24n.rst``: SIGNOFF PASS ``ulrx_revb``, 29 passed, recorded, with the same
21 cells changed (18 added, 3 removed) as on route24m.

Equivalence with the patched RTL
--------------------------------

In every sign-off run of revision B the rtl group passes with a note that 24 of
24,573 compare points rest on its random runs: the ``odd`` and ``next_odd``
registers of the twelve even lanes, listed as undecided in the check's
``points.txt``. Revision A's runs show the same 24 points. Synthesis keeps both
registers in every lane with the RTL's next-state logic, and the points stay
undecided when the check is run on revision A's floorplan netlist, before scan
and repair. Those points were therefore simulated, not proved, in every run up
to route24p.

``make check-lane-rtl-revb`` proves each lane module of revision B's
``1_synth.v`` equal to ``ulrx_lane`` of the patched RTL with its INDEX, register by
register (``tests/formal/lane_rtl.tcl``). On a revision B netlist synthesised at
``a496f08`` from the RTL and patch of route24q, all 24 lanes are proved, 162
compare points each. Sign-off's equiv group, which fails on any undecided point,
proves the final netlist equal to ``1_synth.v``, so the two together prove the 24
points. The fault run of the proof (``make check-lane-rtl-fault``) inverts the
offset parity that ``next_odd`` takes in a copy of the RTL, and lane 0 then fails
on that point alone.

