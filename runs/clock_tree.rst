Clock tree
==========

``flow/cts.tcl`` builds the tree in one session: the tree builder, then our own
steps for far registers, root buffers, leaf balancing and the SRAM clock pins, then
legalisation. ``flow/cts_floorplan.tcl`` is a tree from the floorplan (section
"Tree from the floorplan" below): a trunk and feeds of its own, the builder on each
branch, and branches balanced by feed length and driver size. Make does not run it,
since it left 191 clock pins over 150 ps at tt against 11; it is kept so that its
trial can be repeated.
``flow/cts_repair.tcl`` repairs setup and hold at ss, tt and ff afterwards. We
tried the earlier tree on the placement of RTL ``c653d3a`` (run place24b,
with the SRAM pin buffers of ``flow/repair.tcl`` as committed) before the final
placement was ready. All figures here use placement parasitics. Arrivals are the
rising edge at register clock pins, midway between early and late, unless a line
says otherwise.

First tree
----------

The stock builder, with clusters of 16 sinks within 60 um, the SRAM clock pins
hung on the nearest register leaf afterwards:

.. code-block:: text

     2    0.334    1.415    1.092    1.092 ^ clk (in)
   clk gated_or_lane n=3940 min 4.479 p5 4.503 median 4.812 p95 4.942 max 5.061
   clk free n=3934 min 3.755 p5 4.713 median 4.869 p95 5.085 max 5.257
   u_win0/u_macro/clk0 on clknet_leaf_451_clk_regs, 542.1 um from its buffer

* The port's net ran 1.3 mm unbuffered to the roots, so the driving cell of the
  SDC gave 1.09 ns and a 1.4 ns edge before the first buffer.
* The leaves spread over 1.5 ns. The H-tree's level-6 nets were within 0.3 ns of
  each other, so the spread came below them, from leaves in the macro channels.
* The sixteen SRAM clock pins were taken off before the tree, because the builder
  puts macros on a tree of their own. Hung on the nearest leaf they came out 0.3 to
  1.0 ns early, and some leaves were 0.5 to 0.75 mm away.

Changes
-------

* A ``clkbuf_16`` beside each clock pin (``clk_root``, ``apb_pclk_root``).
* Leaf balancing: each leaf that arrives early gets a delay cell ahead of its leaf
  buffer, chosen from the ss Liberty, until it is within 60 ps of a target. With the
  90th percentile as target the leaves closed to 0.58 ns of spread with 611 cells.
  The target is now the 97th percentile, because the leaves beside the macros,
  which the SRAM pins join, are among the latest.
* Far registers: the builder hung a few registers (downlink stage registers in the
  channels) on upper nets up to 1.7 mm away; each register more than 250 um from its
  driver moves to the nearest leaf.
* Dummy loads of the builder no longer make a leaf count as a mixed net. Before,
  such leaves got a ``clkbuf_8`` at their sinks' centre each round, which left the
  SRAM pins that had joined them 0.26 ns early at tt.
* ``-distance_between_buffers 250`` on the builder. It raised the mean latency at ss
  from about 4.5 to 5.2 ns but cut the register skew at tt from 0.66 to 0.53 ns.
* SRAM clock pins join the nearest register leaf within 600 um. Two other schemes
  were worse: a ``clkbuf_8`` per pin fed from the nearest leaf feeder arrived up to
  0.52 ns late where the feeder was 0.5 mm away, and choosing the feeder by arrival
  picked nets up to 1.9 mm away.
* Rejected: ``repair_clock_nets -max_wire_length 250`` after the builder. It
  repeated every long wire without rebalancing, the leaves spread from 5.3 to
  9.0 ns at ss, and setup after repair was -0.832 ns.

Figures
-------

``flow/check_clock_tree.sh`` on the trial ``4_cts.odb`` (late arrivals with the
SDC's derates, placement parasitics; the last line of each trial):

.. list-table::
   :header-rows: 1

   * - Trial
     - Register skew ss / tt / ff (ns)
     - SRAM pin offset from the register mean, tt (ns)
     - Worst tree slew ss / tt (ns)
     - Delay cells
   * - SRAM pins on own buffers, 90th percentile
     - 1.087 / 0.657 / 0.453
     - -0.044
     - 0.790 / 0.539
     - 730
   * - ``-distance_between_buffers 250``, feeder by arrival
     - 0.876 / 0.530 / 0.378
     - +0.431
     - 1.154 / 0.792
     - 577
   * - Pins on the nearest leaf, 97th percentile, dummy loads aside
     - 0.396 / 0.299 / 0.233
     - +0.231
     - 0.779 / 0.531
     - 1,083

After ``flow/cts_repair.tcl`` the last trial had setup WNS +0.090 ns at ss and hold
WNS +0.050 ns at ff, with 180 hold buffers.

Final placement
---------------

The same scripts on the placement of RTL ``283435a`` (run place24d): 7 far registers
moved, 709 delay cells, and every SRAM clock pin on a leaf, the farthest 541 um
away (``u_win0/u_macro/clk0``). After ``flow/cts_repair.tcl``, with 197 hold
buffers:

.. code-block:: text

   slow: setup WNS 0.686 ns, hold WNS 0.222 ns
   fast: setup WNS 4.099 ns, hold WNS 0.050 ns

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean clk latency (ns)
     - Register skew (ns)
     - SRAM pin offset (ns)
     - Worst tree slew (ns)
     - ``check_clock_tree``
   * - ss
     - 5.685
     - 0.333
     - +0.139
     - 0.596
     - fail (SRAM offset)
   * - tt
     - 3.264
     - 0.224
     - +0.099
     - 0.401
     - pass
   * - ff
     - 2.245
     - 0.163
     - +0.090
     - 0.315
     - pass

Open
----

* The SRAM pin offset is over the plan's 100 ps at ss (+0.139 ns) on the final
  placement, and within it at tt and ff.
* The worst slew in the tree is at buffer inputs on long H-tree wires (0.53 ns at
  tt). The SDC sets no clock-path limit, and sign-off judges clock-pin slew at tt.
* The builder adds over 700 dummy loads, which we keep.

Route24e
--------

Route24e (RTL ``2d01710``, frozen outline) used the same tree steps: 12 far
registers moved, 881 delay cells in the leaves. ``flow/check_clock_tree.sh`` on its
final layout without the ECO stage (``runs/reports/own_checks_route24e.txt``, late
arrivals, the flow's SPEF at every corner):

.. code-block:: text

   mode  corner  clk mean  clk skew  sram skew sram offset worst slew unclocked  result
   func  ss         5.170     0.779      0.444       0.458      0.985         0  fail (1 items)
   func  tt         2.998     0.613      0.339       0.398      0.814         0  fail (1 items)
   func  ff         2.089     0.496      0.281       0.335      0.749         0  fail (1 items)

Sign-off read clock-pin slew of 205 ps at tt (21 of 8,040 pins over 150 ps) and a
port-register skew of 0.568 ns at ss against 0.5 ns, with ``u_win1/read_data[0]``
at 5.715 ns against a mean of 5.147 ns.

Not done: the tree has not been redesigned from the floorplan (a sized trunk from
the west pin, a tree over the east region, separate branches for the channel
registers and the SRAM clock pins balanced by drivers and lengths). The attempts so
far at the SRAM offset were a buffer per pin with leaf balancing at the 90th
percentile, the nearest register leaf within 600 um, and the feeder chosen by
arrival; each is described above, and none reached 100 ps at every corner. The
ECO stage upsizes leaf drivers whose sinks see over 0.2 ns at ss, which it did for
91 buffers, but it did not finish on route24e. Insertion delay, skew, delay-cell
count and clock power of a redesigned tree have therefore no "after" figures yet;
clock power on route24e is 38.7 mW of 166.8 mW at tt (sign-off's power group).

Tree from the floorplan
-----------------------

``flow/cts_floorplan.tcl`` (same inputs and output as ``flow/cts.tcl``) follows the floorplan of the plan ("Floorplan", "Clock tree"):

* A trunk of eight ``clkbuf_16``, one every 320 um, runs from a buffer beside the
  ``clk`` pin east along the write channel (the middle channel, its height found
  from the SRAM rows) to the root of the east region, at the middle of its sinks
  (x 2,245 um).
* Four branches, each with a ``clkbuf_16`` root of its own: the east registers,
  the 26 clock gates of the lanes and regenerators, the channels (read registers,
  downlink stages) and the west strip. Groups are found by position against the
  macro columns. The builder gets only the branch roots' nets and the 26 gated
  nets (``-clk_nets``), with ``-dont_use_dummy_load``.
* The gates, the channels and the west strip take their clock from a feed, a chain
  of ``clkbuf_16`` that leaves the trunk at a tap and runs back west to the branch
  root. The tap is moved in three rounds until the branch meets the east mean, so
  that the sinks near the pin get their clock over as much wire as the far ones.
* Registers that the builder hung on upper nets move to the nearest leaf of their
  branch (22 of them).
* Cells below the branch roots whose latest register is still more than 50 ps
  ahead of the 90th percentile of all registers take the next smaller size, from
  the top down (``clkbuf_16`` to 8 to 4, ``sdlclkp_4`` to 2 to 1), in four rounds.
  The feeds are then balanced once more to the mean of every register.
* The SRAM clock pins join the register leaf within 200 um whose arrival, with
  0.5 ns per mm for the wire to the pin, is closest to the register mean. Two pins
  with no register within 200 um (``u_win0/u_macro/clk0``, ``u_res1/u_macro/clk0``)
  get a ``clkbuf_8`` beside the macro, fed from the input net of the nearest leaf.
* ``apb_pclk`` keeps a buffer beside its pin and a small builder tree.

The feeds came out at the taps below (run place24e tree trial 2):

.. list-table::
   :header-rows: 1

   * - Branch
     - Tap on the trunk (um)
     - Feed stages
   * - Clock gates
     - 2,242.7
     - 1
   * - Channels
     - 1,511.2
     - 4
   * - West strip
     - 1,604.9
     - 7

Trials
~~~~~~

Both trials start from the placement of run route24e (RTL ``2d01710``,
``3_place.odb``). Place24e tree trial 1 is the earlier script as committed, and
place24e tree trial 2 the new one. Each ran ``flow/cts.tcl``, then
``flow/cts_repair.tcl``, then ``flow/check_clock_tree.sh`` on ``4_cts.odb`` with
placement parasitics. The check gives late arrivals with the SDC's derates, in ns,
and is the same in both modes:

.. code-block:: text

   trial 1 (earlier script)
   mode  corner  clk mean  clk skew  sram skew sram offset worst slew unclocked  result
   func  ss         5.586     0.390      0.295       0.235      0.809         0  fail (1 items)
   func  tt         3.203     0.267      0.198       0.169      0.551         0  fail (1 items)
   func  ff         2.201     0.200      0.148       0.127      0.441         0  fail (1 items)

   trial 2 (tree from the floorplan)
   mode  corner  clk mean  clk skew  sram skew sram offset worst slew unclocked  result
   func  ss         5.675     0.427      0.274       0.227      0.762         0  fail (1 items)
   func  tt         3.267     0.252      0.141       0.130      0.494         0  fail (1 items)
   func  ff         2.249     0.190      0.097       0.097      0.380         0  pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trial 2
   * - Register skew ss / tt / ff (ns)
     - 0.390 / 0.267 / 0.200
     - 0.427 / 0.252 / 0.190
   * - SRAM pin offset ss / tt / ff (ns)
     - +0.235 / +0.169 / +0.127
     - +0.227 / +0.130 / +0.097
   * - Worst tree slew ss / tt (ns)
     - 0.809 / 0.551
     - 0.762 / 0.494
   * - Tree edges over 150 ps at tt (register and SRAM clock pins)
     - 702 (11)
     - 1,298 (191)
   * - Port registers, largest distance from their mean at ss (ns)
     - +0.187
     - +0.168
   * - Clock buffers (``clkbuf_4`` / 8 / 16)
     - 4 / 97 / 1,189
     - 53 / 280 / 838
   * - Delay cells, dummy loads
     - 881, 697
     - 0, 0
   * - Setup WNS at ss, hold WNS at ff after repair (ns)
     - +0.074, +0.049
     - +0.191, +0.054
   * - Hold buffers
     - 224
     - 156
   * - Run time of ``flow/cts.tcl``
     - 1 min 46 s
     - 2 min 24 s

The edge counts come from ``flow/check_clock_tree.tcl`` at tt with a trial SDC
that adds a clock-path limit of 150 ps. The port-register figure counts registers
reached from a data port through logic alone, midway between early and late
arrival, and was measured by a trial script that is not part of the flow.

What the new tree did:

* It needs no delay cell and no dummy load, and 1,171 clock buffers against
  1,290 buffers, 881 delay cells and 697 dummy loads before.
* Skew at tt and ff and the SRAM offset at every corner are a little better, and
  ff now passes the own check. Skew at ss is 37 ps worse.
* Setup at ss improved by 117 ps, and hold repair needed 68 fewer buffers.

What failed or is open:

* The SRAM offset is still over 100 ps at ss and tt. The pins sit at the macro
  edges, where the leaves of the channels arrive late, and a leaf 150 um away adds
  its wire.
* Clock slew. The smaller drivers and the builder's upper nets leave 191 register
  and SRAM clock pins over 150 ps at tt, against 11 before, among them the 26
  clock gates' inputs at 0.454 ns. A trial that gave every resized cell its size
  back where its net's edge passed 0.25 ns at ss (restoring 120 cells) still had
  368 such pins and a skew of 0.606 ns at ss, so we dropped it.
* Register skew at ss (0.427 ns late, 0.407 ns midway) is over the 0.3 ns we aim
  for at placement. The branch means meet within 45 ps of each other. What remains is
  inside the builder's branches (0.30 ns in the east region, 0.36 ns behind the
  clock gates, 0.32 ns in the channels at ss, midway).
* The trunk and feeds are met3 wires in the placement estimate and have no
  non-default rule. Nothing here has been routed, so the figures after routing are
  not known.

Tree after routing, third attempt
---------------------------------

The tree of ``flow/cts.tcl`` meets its figures on placement estimates, but route24e
ended with twice the register skew and 21 clock pins over 150 ps at tt. We followed
the same tree through run route24g (flow commit ``5e74bee``, the placement and tree scripts of
route24e) stage by stage, found where it degrades, and tried two changes at the
global route on route24g's ``4_cts.odb``.

Measurement
~~~~~~~~~~~

A trial script, not part of the flow, times ``func`` at ss, tt and ff in one session
(``flow/corners.tcl``), with the SDC's derates. Skew and mean are late arrivals at
the clk register clock pins, as ``flow/check_clock_tree.sh`` gives them. The port
registers are the 610 that sign-off picks (reached from a data input, or reaching an
output with a delay), and their offsets are midway between early and late, against
the mean of all registers. Clock-pin slew is the larger edge at tt on the 8,040
register clock pins that sign-off reads.

``read_guides`` gives no parasitics in this OpenROAD (``GRT-0008 The read_guides
command does not allow parasitics estimation from the guides file``), so every
figure "at global route" comes from a global route made in the measuring session,
with the settings of ``flow/global_route.tcl``, on the database named.

Where it degrades
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage (route24g)
     - Register skew ss / tt / ff (ns)
     - Mean at ss (ns)
     - Pins over 150 ps at tt (worst)
     - Worst port register at ss (ns)
     - ``u_win1/read_data[0]`` at ss (ns)
     - Setup WNS ss, hold WNS tt / ff (ns)
   * - ``4_cts.odb``, placement estimate
     - 0.390 / 0.267 / 0.200
     - 5.586
     - 8 (194 ps)
     - +0.188
     - +0.173
     - +0.074, +0.121 / +0.049
   * - ``4_cts.odb``, first global route, no repair
     - 0.656 / 0.523 / 0.433
     - 5.358
     - 19 (201 ps)
     - +0.420
     - +0.199
     - -0.405, -0.032 / -0.070
   * - ``5_1_grt.odb``, after the repairs
     - 0.732 / 0.463 / 0.359
     - 5.367
     - 18 (207 ps)
     - +0.493
     - +0.305
     - +0.083, +0.169 / +0.063
   * - ``5_2_route.odb``, extracted SPEF
     - 1.209 / 0.764 / 0.569
     - 5.196
     - 24 (203 ps)
     - +0.822 (17 of 610 over 0.5)
     - +0.322
     - +0.113, -0.084 / -0.118

``flow/check_clock_tree.sh`` on the extracted layout agrees with the last row
(``func`` lines; ``scan`` gives the same):

.. code-block:: text

   mode  corner  clk mean  clk skew  sram skew sram offset worst slew unclocked  result
   func  ss         5.196     1.209      0.551       0.535      0.924         0  fail (1 items)
   func  tt         3.014     0.763      0.432       0.465      0.818         0  fail (1 items)
   func  ff         2.100     0.566      0.368       0.394      0.771         0  fail (1 items)

Most of the loss is there at the first global route, before any repair. The router
puts the tree on met1 and met2, while the tree step estimates every clock wire on
met3 (``set_wire_rc -clock -layer met3``). Met1 and met2 have 5.7 times the
resistance of met3 and 63 to 80% of its capacitance. Routed length of the clk tree
nets by layer, from the guides of the first route:

.. list-table::
   :header-rows: 1

   * - Tree level
     - met1 (mm)
     - met2 (mm)
     - met3 (mm)
     - met4 (mm)
     - On met1 and met2
   * - Root and trunk (``clk_root``, delay buffers, levels 0 and 1)
     - 4.2
     - 1.8
     - 0.5
     - 0.3
     - 88%
   * - Middle (builder levels 1 to 6, upper nets of the gated trees)
     - 39.2
     - 31.9
     - 15.6
     - 7.9
     - 75%
   * - Leaf (leaf buffers, delay cells, gated leaves)
     - 66.5
     - 39.5
     - 8.4
     - 0.7
     - 92%

Route24g's detailed route keeps the same split, with 78%, 70% and 90% of the three levels
on met1 and met2 (7.1, 96.4 and 121.2 mm in all).

Two effects follow, both on the ss arrivals:

* Long nets slow down. The root net (``clk_root`` to the first delay buffer, under
  the non-default rule) runs 1,380 um on met1, and its wire delay goes from 0.042 to
  0.160 ns. ``clknet_6_15_0_clk_regs`` runs 2,222 um (1,166 um met1, 1,056 um met2),
  and its wire delay goes from 0.051 to 0.365 ns. Its registers, the APB bridge's
  ``rdata_q``, become the latest in the block.
* Buffers speed up. With less capacitance on their outputs the ``clkbuf_16`` stages
  lose 5 to 10% of their delay, while the 881 delay cells that balance the leaves
  keep theirs. The mean falls by 0.23 ns, but the change runs from -0.36 to
  +0.09 ns from one register to another, so the balance that the tree step made on
  the met3 estimate no longer holds.

.. code-block:: text

   per stage kind (ss, ns): count, cell delay, worst wire delay on its net
   root         1  cell 0.558->0.440  wire 0.042->0.160
   level6      64  cell 0.421->0.384  wire 0.010->0.034 (max 0.089->0.365)
   delay      881  cell 0.369->0.372  wire 0.000->0.000
   latest: u_apb_bridge/rdata_q[21]  5.709 -> 5.800 ns
      level6   clkbuf_6_15_0_clk_regs   wire 0.051->0.365 cell 0.619->0.447
      delay    clkdelay_82319496        wire 0.000->0.000 cell 0.430->0.518

The repairs of the global route stage do not touch the tree: no clock buffer or
delay cell changes size, and 43 antenna diodes land on clock nets. Between the first
route and ``5_1_grt.odb`` the skew at ss moves by the route of one net
(``clknet_6_32_0_clk_regs``, wire delay 0.138 to 0.345 ns). Detailed routing and
extraction then add to the same level-6 nets (``clknet_6_15_0_clk_regs`` 0.431 ns).

The clock-pin slew is a separate fault. The pins over 150 ps sit on the leaves of
the lane trees of ``g_lane[8]``, ``[17]``, ``[18]``, ``[19]`` and a few others,
where the builder hung four registers on up to 890 um of wire
(``clknet_4_0__leaf_g_lane[8].u_lane/gated_clk``, 194 ps at tt already on the
placement estimate). Routing adds 10 to 15 ps to them.

Trials
~~~~~~

Both trials start from route24g's ``4_cts.odb``.

* Trial 1 routes the clock's upper nets on met3 and met4
  (``set_routing_layers -clock met3-met4`` in ``flow/global_route.tcl``, and the same
  in the detailed route and ECO scripts). The router keeps the leaf nets on the
  signal layers.
* Trial 2 adds a step after the first global route of trial 1. The delay cell that
  drives each leaf buffer takes the cell closest to what its leaf lacks or has over
  the register mean at ss on the global routes (or goes), in up to three rounds:

  .. code-block:: text

     clock leaves round 0: 871 leaves, registers 5.068 to 5.565 ns, mean 5.266
     clock leaves round 0: 321 delay cells swapped, 7 removed
     clock leaves round 1: 52 delay cells swapped, 5 removed
     clock leaves round 2: 35 delay cells swapped, 0 removed

.. list-table::
   :header-rows: 1

   * - Global route of route24g's ``4_cts.odb``
     - Register skew ss / tt / ff (ns)
     - Mean at ss (ns)
     - Pins over 150 ps at tt (worst)
     - Worst port register at ss (ns)
     - ``u_win1/read_data[0]`` at ss (ns)
     - SRAM offset ss (ns)
     - Setup WNS ss, hold WNS ff, before repair (ns)
   * - Flow as committed
     - 0.656 / 0.523 / 0.433
     - 5.358
     - 19 (201 ps)
     - +0.420
     - +0.199
     - +0.441
     - -0.405, -0.070
   * - Trial 1
     - 0.523 / 0.376 / 0.296
     - 5.529
     - 20 (208 ps)
     - +0.299
     - +0.238
     - +0.314
     - -0.347, +0.012
   * - Trial 2, routes of its own session
     - 0.480 / 0.358 / 0.286
     - 5.544
     - 20 (208 ps)
     - not measured
     - +0.224
     - +0.289
     - -0.507, +0.008
   * - Trial 2, its database routed again
     - 0.365 / 0.236 / 0.184
     - 5.537
     - 18 (206 ps)
     - -0.153
     - +0.090
     - +0.181
     - -0.526, -0.006

With trial 1 the upper tree is on met3 and met4 (root and trunk 0%, middle 10% on
met1 and met2), the root's wire delay stays at 0.044 ns, and the mean is within
0.06 ns of the placement estimate. Trial 2 brings the skew back to the placement
figures or below at every corner, but only on a route where the few long level-6
nets stay on met3 and met4. ``clknet_6_32_0_clk_regs`` (2.4 mm, beside the macros'
read edges) still took 738 um of met1 and 214 um of met2 in trial 1, and its wire
delay was 0.35 ns on two routes and 0.09 ns on the third; this one net makes the
difference between the two trial 2 rows.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Neither trial went through the whole global route stage. Trial 1's run was
  stopped after 81 minutes inside the first ``repair_design``, while route24g's detailed
  route shared the machine (route24g's whole stage took 38 minutes). Setup and hold after
  the repairs, overflow after the incremental routes, the antenna count and the run
  time of the stage with these changes are therefore not known, nor is whether the
  clock layers slow the repair's incremental routing.
* Trial 2 takes setup at ss from -0.347 to -0.507 ns before repair, since it moves
  capture and launch edges by up to 0.3 ns; the repair that follows has not been
  run on it.
* The port-register figure of trial 2's own session was not measured, because that
  session read the flow's SDC rather than the ``func`` mode's.
* Clock-pin slew is not fixed by either change: 18 to 20 pins stay over 150 ps at tt,
  on the lane trees' long leaves.
* Nothing was detail-routed or extracted with the changes.

Trial 1 was run once more as the whole global route stage, alone on the machine at
eight threads, from route24g's ``4_cts.odb`` (flow commit ``75ddac4`` with only the
clock's routing layers changed). Its first global route matched the figures above
(setup -0.347 ns at ss, hold +0.012 ns at ff, before repair). The slew repair that
follows, which reroutes incrementally, then ran 43 minutes on one core without
finishing its first iteration, where route24g's whole stage took 38 minutes, and we
stopped it. So the change slows the repair's incremental routing by a large factor,
and it needs a cure for that before it can go into the flow (for example the clock
nets' layers set only after the repairs, or the tree's upper nets routed and fixed
before them).

Neither change is in the flow yet, so route24g's sign-off comes from the committed
tree and routing scripts. Trial 1 is the change for the next full run, judged after
its global route stage. This is the third attempt at the tree's targets. Each
attempt has fallen short, so the tree stays on the pending list with route24g's
figures.

Clock fixes in the ECO stage (route24g-e1)
------------------------------------------

The ECO stage on route24g's routed database now mends two clock faults at their
cause (``runs/electrical.rst``, "ECO stage on route24g's routed database, second
attempt"):

* One delay cell of the tree, ``clkdelay_38419057`` (``clkdlybuf4s15_1``), stood
  away from the leaf buffer it feeds and drove the wire itself: 0.953 ns at ss with
  0.78 ns of output slew. It was the only one of the tree's 345 delay cells with
  over 0.4 ns of output slew, and the stage makes it a ``clkbuf_2``. The downlink
  stage registers behind it had made sign-off's port-register skew fail (0.869 ns
  against 0.5 ns); on route24g-e1 that check passes.
* 15 leaf nets with a sink over 0.2 ns of slew at ss were routed again with the
  clock layers set to met3 and met4. The router kept much of them low: the worst
  lane leaf still has 333 of its 887 um on met1, and its sink went from 199.2 to
  197.1 ps at tt only. Clock-pin slew at tt stays open with 15 pins over 150 ps.

The register skew of the own check was not measured on route24g-e1; the tree
itself is as route24g built it, so the tree stays pending.

Why the ECO's clock reroutes changed nothing
--------------------------------------------

The ECO stage of route24g-e1 and route24h listed clock nets to route again on met3
and met4, and destroyed their wires, yet the leaves came back with the same wires.
Runs on route24h's routed database (``5_2_route.odb``, one session each, the ECO's
layer settings, ``global_route -start_incremental`` then ``-end_incremental
-verbose``) found why:

* The global router routes again only the nets that it has seen change. Taking a
  net's driver off and putting it back, or moving the driver by one site, gave
  ``rerouting 0 nets``; removing one of the net's antenna diodes gave ``rerouting 1
  nets``. A net whose wires are destroyed but that the router has not seen change
  keeps its old guides, and the detailed router lays the same wires along them.
* Its clock layers serve only clock nets that drive no register. With the diodes
  of ``clknet_6_15_0_clk_regs`` removed, its guides went from 1.31 mm of met1 and
  1.26 mm of met2 (in guide-box length) to 1.50 mm of met3 and 1.08 mm of met4,
  with 0.1 mm left on each lower layer. ``clknet_leaf_466_clk_regs``, a leaf with the
  SRAM clock pin of ``u_win0``, kept its met1 and met2 guides.

So a reroute in the ECO can lift the upper tree to the layers that the tree step
assumed, once each net is marked as changed, but it cannot lift a leaf. Three
attempts at the lane leaves' clock-pin slew at tt (197 ps on 15 pins) were made on
the routed database, and none met 150 ps: a reroute on met3 and met4 (a no-op, as
above), the leaf drivers moved to the middle of their sinks (219 ps on 36 pins,
route24h-t7) and a double-width rule on the leaves (207 ps on 37 pins before the
antenna stage, route24h-t7e). What remains is at the tree step: the builder hangs
six to ten registers of a lane on a leaf that spans 450 to 880 um, where its own
clusters elsewhere stay within 60 um; splitting such leaves before the leaves are
balanced is the next measure, and it has not been written.

Trial ECO stages on route24h's routed database (``runs/electrical.rst``, "ECO
trials on route24h's routed database") used these findings.

Long leaves split at the tree step (route24h-t7f)
-------------------------------------------------

``flow/cts.tcl`` now cuts every leaf whose registers and driver span more than
300 um (half-perimeter) at the widest gap between its registers along its longer
side, and gives the part away from the driver a ``clkbuf_16`` of its own at its
centre, fed from the driver's input net, before the leaves are balanced. On
route24h's placement (``3_place.odb``, route24h-t7f, four threads) it split 31
leaves, 29 of them behind lane or regenerator clock gates; the lane leaf of
``g_lane[8]`` had one register 705 um from the other three. Figures of the tree
step's database with placement parasitics (clock-pin slew at tt from a trial
script that reads the tt Liberty alone; the rest from the stage's own log):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route24h's tree
     - Route24h-t7f
   * - Register clock pins over 150 ps at tt (worst)
     - 11 (194 ps, ``g_lane[8].u_lane/result_q[12]``)
     - 0
   * - SRAM clock pins over 150 ps at tt
     - 3 (up to 189 ps)
     - 3 (up to 189 ps, ``u_win0/u_macro/clk0``)
   * - Leaves; delay cells
     - 871; 881
     - 900; 906
   * - Register arrivals after balancing at ss (ns)
     - 5.202 to 5.506
     - 5.242 to 5.622
   * - After ``flow/cts_repair.tcl``: setup WNS ss, hold WNS ff (ns)
     - +0.074, +0.050
     - +0.074, +0.050

The three SRAM clock pins stay: ``u_win0/u_macro/clk0`` joins a leaf 530 um away,
and ``u_res1/u_macro/clk0`` and ``u_res2/u_macro/clk0`` share one 345 and 133 um
away. A pin limit of 250 um in place of 600 for the nearest leaf gave the first two
buffers of their own (no SRAM clock pin over 150 ps), but fed from leaf feeders
that are delay cells 355 and 552 um away they arrived 0.73 and 1.80 ns after the
register mean, and hold before repair fell to -1.702 ns; that limit was not kept.

The same trial went on through ``flow/cts_repair.tcl`` and the global route stage
(``flow/global_route.tcl`` as committed, four threads). Against route24h's global
route stage, from the stages' logs (estimates on the global routes):

.. list-table::
   :header-rows: 1

   * - After the global route stage
     - Route24h
     - Route24h-t7f
   * - Setup WNS ss (ns)
     - +0.080
     - +0.118
   * - Hold WNS tt / ff (ns)
     - -0.037 / -0.071
     - +0.058 / +0.002
   * - Stage run time
     - 48 min (eight threads)
     - 28 min (four threads)

The split goes into ``flow/cts.tcl`` on these figures. It has not been detail-routed
or signed off; route24i was built before it.

Route24i's tree
---------------

``flow/check_clock_tree.sh`` on route24i's final layout (the tree step without the
leaf split, the ECO stage of ``31f5c87``; ``runs/reports/own_checks_route24i.txt``):
register skew 0.723 / 0.520 / 0.411 ns at ss / tt / ff, SRAM clock pins up to
+0.344 / +0.281 / +0.234 ns from the register mean, worst tree slew 0.662 ns at ss,
against 0.904 / 0.712 / 0.578 ns, +0.560 / +0.482 / +0.407 ns and 0.951 ns on
route24h. The two upper nets that the ECO stage lifted to met3 and met4 account for
the change; the check still fails on skew and the SRAM offset.

SRAM clock branches at the tree step (tree trial t8a)
-----------------------------------------------------

Route24h-t7f left three SRAM clock pins over 150 ps at tt, each joined to a
register leaf whose buffer stood far away. ``flow/cts.tcl`` (``7e58a51``) now gives
every SRAM clock pin a branch of its own: a ``clkbuf_16`` beside the nearest leaf
buffer, fed from the tree net above that leaf's delay cells, a second ``clkbuf_16``
halfway where the pin is more than 300 um away, and delay cells ahead of the first
buffer until the pin is within 80 ps of the register mean at ss. Tree trial t8a ran
the tree step alone on route24i's placement (``3_place.odb``, four threads): first
the tree of ``04a12ab`` (leaf split, pins on the nearest leaf), then the branches.
Clock-pin slew comes from a trial script that reads the tt Liberty alone; the rest
from ``flow/check_clock_tree.sh`` on the tree step's database with placement
parasitics (late arrivals, both modes alike):

.. list-table::
   :header-rows: 1

   * - Figure (ss / tt / ff where three)
     - Pins on the nearest leaf (``04a12ab``)
     - Branches of their own (``7e58a51``)
   * - Clock pins over 150 ps at tt (worst)
     - 3, all SRAM (189 ps, ``u_win0/u_macro/clk0``)
     - 0 (117 ps, a lane register)
   * - SRAM clock-pin slew at tt
     - 77 to 189 ps
     - 60 to 89 ps
   * - SRAM offset from the register mean (ns)
     - 0.202 / 0.152 / 0.115
     - 0.169 / 0.129 / 0.098
   * - SRAM skew (ns)
     - 0.296 / 0.199 / 0.148
     - 0.235 / 0.157 / 0.119
   * - Register skew (ns)
     - 0.405 / 0.263 / 0.197
     - 0.414 / 0.263 / 0.197
   * - Delay cells in the leaves
     - 906
     - 906, and 15 ahead of the SRAM branches
   * - Setup WNS ss, hold WNS (tree step's log, ns)
     - +0.074, -0.321
     - +0.074, -0.325

A first form of the branch took its input from the leaf buffer's own input net,
below the leaf's delay cells, and had no repeater: ``u_win0/u_macro/clk0`` then
read 172 ps at tt, and the pins arrived up to +0.276 ns from the mean at ss, since
a leaf balanced late had its delay cells ahead of the branch too. The two pins over
300 um away, ``u_res1/u_macro/clk0`` (363 um) and ``u_win0/u_macro/clk0`` (549 um),
took the repeater. Two pins stay late, since their leaves are late and no earlier
tree net passes near them: ``u_win0/u_macro/clk1`` +0.177 ns and
``u_res1/u_macro/clk0`` +0.133 ns at ss, on the tree step's own estimate. Moving a
late branch's input one level up the tree, where that level's buffer stands within
250 um, was tried in the same trial and found no such buffer for either pin; it was
not kept. The change has not yet been routed; the next clean run carries it.

Every upper clock net on met3 and met4 (trial t8c)
--------------------------------------------------

The ECO stage routes again on met3 and met4 only the clock nets with a load over
0.70 ns at ss. Trial t8c ran the ECO stage on route24i's ``5_2_route.odb`` (three
threads) with every clock net that drives no register or macro marked instead:
1,157 nets (upper tree nets, and the nets between delay cells and leaf buffers),
1,248 nets rerouted in all, and a detailed route that ended with no violation
(1,712 s). ``flow/check_clock_tree.sh`` on its ECO route and on route24i's own ECO
route, both extracted here with the nominal rules (``flow/extract.tcl``), with the
same SPEF at every corner:

.. list-table::
   :header-rows: 1

   * - Figure (ss / tt / ff)
     - Route24i's ECO route
     - Trial t8c
   * - Register mean arrival (ns)
     - 5.231 / 3.038 / 2.116
     - 5.342 / 3.112 / 2.171
   * - Register skew (ns)
     - 0.635 / 0.463 / 0.366
     - 0.592 / 0.428 / 0.337
   * - SRAM offset (ns)
     - +0.279 / +0.240 / +0.206
     - +0.258 / +0.223 / +0.191

It takes 0.04 ns off the skew, far from the 0.4 ns target, for 1,157 more nets in
the incremental route and the antenna rounds after it, so it was not kept. The
leaves, where the skew comes from, stay on the signal layers either way.

Where route24i's skew comes from
--------------------------------

A copy of ``flow/check_clock_tree.tcl`` that also lists each register's arrival
(func, ss, route24i's ``6_final.odb`` and ``6_final.spef``; a trial script, not in
the flow) gives 7,954 ``clk`` registers from 4.904 to 5.627 ns, mean 5.268 ns. The
spread is broad, not a few outliers: the 1st, 10th, 50th, 90th and 99th
percentiles are 4.982, 5.044, 5.248, 5.488 and 5.561 ns, and 1,325 registers are
more than 0.2 ns before the mean, 1,233 more than 0.2 ns after it. The earliest
leaves are the lane-gated ones (``g_lane[14]``, ``g_lane[2]``, ``g_lane[4]``,
``g_lane[1]``: 4.906 to 4.990 ns), which the tree step's leaf balancing leaves as
the builder made them; the latest are leaves beside the macros
(``clknet_leaf_443``, ``444``, ``436``, ``51``: 5.608 to 5.627 ns) and a cluster
of leaves (``clknet_leaf_166`` to ``182``, ``216``: 5.553 to 5.569 ns). Meeting
0.4 ns at ss needs both tails moved: the lane branches later, by a delay cell ahead
of each lane clock gate or by balancing the gated leaves at the tree step, and the
late leaves earlier, which the upper nets on met3 and met4 (trial t8c) did only by
0.04 ns. Neither has been tried. Both tails fit one cause: the tree step times
every clock wire on met3, while the router lays the leaves on met1 and met2, so
long leaves come out late and compact gated branches early against the estimate
that balanced them. Timing the tree step's balancing with the resistance of the
layers that the router gives the leaves is the measure at the cause; it needs a
full run to judge, and has not been made.

Balancing on met2 (trials t8e and t8f)
--------------------------------------

Both trials ran the tree step, ``flow/cts_repair.tcl`` and the global route stage
(three threads each) on route24j's placement (``3_place.odb``, byte for byte
route24i's). T8e is the tree step of ``7e58a51`` (leaf split and SRAM branches,
the tree of route24j); t8f is the same with ``set_wire_rc -clock -layer met2``
before the leaves and the SRAM branches are balanced, so that they are balanced
with the resistance of the layers that the router gives the leaves. The builder
itself still times its wires on met3. T8e's global route figures equal route24j's
own. ``flow/check_clock_tree.sh`` read each stage's ``5_1_grt.odb`` with the global
route's estimated parasitics (a trial copy of the check with
``estimate_parasitics -global_routing`` in place of the placement estimate):

.. list-table::
   :header-rows: 1

   * - Figure (ss / tt / ff where three)
     - T8e (met3, as route24j)
     - T8f (balanced on met2)
   * - Register skew (ns)
     - 0.997 / 0.597 / 0.434
     - 0.556 / 0.468 / 0.393
   * - Register mean arrival (ns)
     - 5.393 / 3.118 / 2.166
     - 5.358 / 3.099 / 2.153
   * - SRAM offset (ns)
     - +0.362 / +0.327 / +0.281
     - +0.388 / +0.342 / +0.294
   * - SRAM skew (ns)
     - 0.439 / 0.332 / 0.280
     - 0.481 / 0.369 / 0.300
   * - Delay cells in the leaves
     - 906
     - 1,011
   * - Tree step's log: setup WNS, hold WNS (ns)
     - +0.074, -0.325
     - +0.076, -0.210
   * - Global route stage's end: setup WNS ss; hold WNS tt / ff (ns)
     - -0.244; -0.017 / -0.055
     - +0.046; +0.188 / +0.100

Balancing on met2 takes the register skew on the global route's estimate from
0.997 to 0.556 ns at ss and improves setup and hold at the global route; the SRAM
offset gets slightly worse and stays over 0.1 ns. It goes into ``flow/cts.tcl``
on these figures. Route24j was built before it, and it has not been detail-routed.

After detailed routing (trial t8f against route24j):

.. list-table::
   :header-rows: 1

   * - ``5_2_route.odb``, nominal extraction (ss / tt / ff)
     - Route24j (balanced on met3)
     - Trial t8f (balanced on met2, six threads)
   * - Register skew (ns)
     - 1.144 / 0.699 / 0.498
     - 0.736 / 0.610 / 0.501
   * - Register mean arrival (ns)
     - 5.255 / 3.052 / 2.127
     - 5.222 / 3.034 / 2.115
   * - SRAM offset (ns)
     - +0.395 / +0.374 / +0.323
     - +0.451 / +0.409 / +0.351
   * - Worst tree slew (ns)
     - 0.916 / 0.813 / 0.767
     - 0.931 / 0.828 / 0.781

Detailed routing keeps most of the gain at ss (1.144 to 0.736 ns) and little at tt
and ff, and the SRAM offset grows by about 0.05 ns. Both stay over their targets
(0.4 ns at ss, 0.1 ns). T8f's detailed route reached 0 violations; it has not been
taken through the ECO stage or sign-off.

Leaves trimmed on extracted wires in the ECO stage (trial t9c), dropped
------------------------------------------------------------------------

On route24j's sign-off extraction at ss the registers spread from 5.154 to 5.977 ns
about a mean of 5.499 ns: the early end compact lane-gated leaves, the late end
leaves beside the macros whose balancing delay cells had been sized for shorter
wires (``clknet_leaf_444_clk_regs`` behind a ``clkdlybuf4s25_1`` at +0.317 ns,
``clknet_leaf_51_clk_regs`` behind a ``clkbuf_2`` at +0.358 ns). Trial t9c added a
trim at the start of the ECO session (route24j's ``5_2_route.odb`` with its
extraction, four threads): each leaf and SRAM clock pin more than 0.10 ns from
the register mean at ss had the balancing delay cell ahead of its buffer resized
along the tree step's ladder (``clkdlybuf4s50_1`` to ``clkbuf_2``) where it fit
in place, and an early leaf without one got one.

* The trim resized 371 delay cells and inserted 99; 105 had no room and 145
  leaves were left (late, without a delay cell).
* The session's figures (midway between early and late, no derates): registers
  from 4.881 to 5.768 ns (mean 5.210) before, 4.930 to 5.768 ns (mean 5.185)
  after. The late end did not move, since its leaves have no delay cell.
* The incremental route of the 709 nets that changed reached 2,571 violations
  and kept them; two retries from fresh global routes (806 nets each) did not
  reduce them. 1,210 of them lay at the macro channel's south end (x 800 to 1,000,
  y 0 to 200 um), the rest among the lanes where the trim had worked. The trial
  was stopped there.

The trim is not in the flow: it moves the early end by 0.05 ns and costs the
routed database its convergence. Its code is not kept.

Far subtrees (trials t9a and t9a2)
----------------------------------

Route24j's one electrical miss was the upper net ``clknet_6_33_0_clk_regs``: its
clkbuf_16 at (1807, 836) um drove three leaf buffers at x = 110 to 121 um, 1.9 mm
away (0.835 ns at ss at sign-off). On route24j's tree, 24 clock nets had a load
more than 500 um from their driver. The tree step now takes each clock buffer
more than 600 um from its net's driver to the net of the same depth (clock
buffers from the port, no clock gate on the way) whose driver is nearest, where
that driver is less than half as far (FAR SUBTREES in ``flow/cts.tcl``).

* T9a hung the moved buffers on that net itself. Five leaves went to
  ``clknet_6_12_0_clk_regs``, which then drove 16 leaves and two SRAM branches
  over 600 by 1,000 um, and its far leaf read 0.977 ns at ss on the global
  route's estimate.
* T9a2, the version in the flow, groups the buffers that go to one net (within
  300 um) and gives each group a clkbuf_16 of its own at its centre, fed from the
  net above that net's driver, so that it is a sibling of the same depth: 15
  buffers in five groups on route24j's placement, the three leaves of
  ``clknet_6_33_0_clk_regs`` among them.

Both trials ran the tree step, ``flow/cts_repair.tcl`` and the global route stage
on route24j's placement (t9a at four threads with the delay-cell exclusion of
runs/electrical.rst, t9a2 at eight without it). ``flow/check_clock_tree.sh`` on
each ``5_1_grt.odb`` with the global route's estimated parasitics (written by
``estimate_parasitics -global_routing -spef_file``, the slow corner's file at
every corner), against t8f, the tree step at ``c182670``:

.. list-table::
   :header-rows: 1

   * - Global route estimate (ss / tt / ff where three)
     - T8f (``c182670``)
     - T9a
     - T9a2
   * - Register skew (ns)
     - 0.556 / 0.468 / 0.393
     - 0.533 / 0.453 / 0.381
     - 0.604 / 0.489 / 0.410
   * - SRAM offset (ns)
     - +0.388 / +0.342 / +0.294
     - +0.351 / +0.318 / +0.276
     - +0.413 / +0.359 / +0.307
   * - Worst tree slew at ss (ns)
     - 0.849
     - 0.977
     - 0.883
   * - Setup WNS at ss at the stage's end (ns)
     - +0.046
     - +0.067
     - +0.045

T9a2's worst tree slews are on the two upper nets with no nearer net of their
depth: ``clknet_6_15_0_clk_regs`` (0.883 ns at its far delay cells) and
``clknet_6_32_0_clk_regs`` (0.727 ns), both of which passed sign-off on route24j
after the ECO routed them again on met3 and met4; ``clknet_6_33_0_clk_regs`` no
longer reaches across the die. The skew and the SRAM offset on the estimate are
0.05 and 0.03 ns worse than t8f's, within what one tree step moves them, and both
stay over their targets. It goes into the flow for the electrical miss.

Leaves trimmed on the global route (trial t9g)
----------------------------------------------

The trim of trial t9c, moved ahead of the detailed route: a stage of its own,
``4_3_trim`` (``flow/clock_trim.tcl``), between the tree's repair and the global
route stage. It routes the tree's database globally with the global route stage's
layers, reads the register arrivals of ``clk`` at ss on the global route's
parasitics (midway between early and late), and in three rounds resizes or
inserts balancing delay cells; each round's cells are legalised and routed again
globally before the next. Since only leaves behind a delay cell can be made
earlier, the target is the 95th percentile of the leaves' mean arrivals, not the
mean. A first try inside the global route stage's own session stopped its
repair_design on the estimator's invalid parasitics (EST-0104), hence the stage.

Trial t9g ran it on t9a2's tree (the tree of ``942cab3`` on route24j's placement;
six threads), then the global route stage:

.. list-table::
   :header-rows: 1

   * - Trim round (session's figures, ss)
     - Register range (ns)
     - Skew (ns)
     - Target (ns)
     - SRAM pins from the mean (ns)
     - Cells resized / inserted
   * - 1
     - 4.926 to 5.461
     - 0.536
     - 5.223
     - 0.351
     - 499 / 80
   * - 2
     - 5.074 to 5.462
     - 0.388
     - 5.290
     - 0.258
     - 311 / 24
   * - 3
     - 5.096 to 5.462
     - 0.366
     - 5.356
     - 0.198
     - 402 / 6
   * - After
     - 5.161 to 5.480
     - 0.319
     - 
     - 0.121
     - 

The stage took 350 s, and the global route stage after it 1,535 s, ending at setup
+0.057 ns at ss and hold +0.176 / +0.100 ns at tt / ff (t9a2: +0.045, +0.190 /
+0.100). ``flow/check_clock_tree.sh`` on its ``5_1_grt.odb`` with the global
route's estimated parasitics, as for t9a2 above:

.. list-table::
   :header-rows: 1

   * - Global route estimate (ss / tt / ff)
     - T9a2 (no trim)
     - T9g (trimmed)
   * - Register mean arrival (ns)
     - 5.309 / 3.072 / 2.135
     - 5.549 / 3.204 / 2.222
   * - Register skew (ns)
     - 0.604 / 0.489 / 0.410
     - 0.349 / 0.349 / 0.310
   * - SRAM offset (ns)
     - +0.413 / +0.359 / +0.307
     - 0.148 / 0.205 / 0.200 (largest distance)
   * - Worst tree slew at ss (ns)
     - 0.883
     - 0.838

On the global route the skew at ss is within the 0.4 ns target for the first
time; the SRAM pins are not, and being trimmed at ss they sit further off at tt
and ff. The insertion delay at ss grows by 0.24 ns. After detailed routing the
skew has grown by 0.15 to 0.2 ns in earlier runs (t8f: 0.556 to 0.736 ns), so the
detailed route will tell whether the target holds; t9g has not been detail-routed.

Repeaters for far subtrees that stay (trial t9h), dropped
---------------------------------------------------------

The far subtrees with no nearer net of their depth stay on their nets; on t9a2's
and t9g's global routes ``clknet_6_15_0_clk_regs`` (loads up to 1,530 um away)
had the tree's worst slew (0.883 and 0.838 ns at ss), and its SRAM branch,
``u_win3/u_macro/clk0``, stayed the latest SRAM pin after the trim (+0.148 ns at
ss, +0.205 ns at tt, t9g). Trial t9h put each group of such subtrees whose middle
lay more than 900 um from its net's driver behind a clkbuf_16 repeater halfway
(seven repeaters on route24j's placement, on ``clknet_6_32_0``, ``6_15_0``,
``6_13_0``, ``6_5_0``, ``6_1_0`` and ``6_0_0``), then ran the trim stage (four
threads). The repeated subtrees became the late end, which the trim cannot move:
before the trim the registers spread from 4.956 to 5.614 ns (t9g: 4.926 to 5.461),
and after it the skew read 0.446 ns at ss and the SRAM pins up to 0.171 ns from
the mean (t9g: 0.319 and 0.121 ns). The trial was stopped before its global route
stage, and the repeaters are not in the flow; the ECO's reroute of clock nets over
0.70 ns on met3 and met4 serves those two nets, as on route24j.

The trim after detailed routing (route24l)
------------------------------------------

Route24l, the clean run at ``e21057a``, carries the trim stage; its figures up to
the global route equal t9g's. ``flow/check_clock_tree.sh`` on its
``5_2_route.odb`` with the nominal extraction of that database (the ECO stage's
``5_3_eco1_nom.spef``, the same file at every corner):

.. list-table::
   :header-rows: 1

   * - Figure (ss / tt / ff)
     - T9g's global route (estimate)
     - Route24l's detailed route (extracted)
   * - Register mean arrival (ns)
     - 5.549 / 3.204 / 2.222
     - 5.477 / 3.181 / 2.215
   * - Register skew (ns)
     - 0.349 / 0.349 / 0.310
     - 0.724 / 0.513 / 0.424
   * - SRAM offset (ns)
     - 0.148 / 0.205 / 0.200
     - 0.198 / 0.262 / 0.248
   * - Worst tree slew at ss (ns)
     - 0.838
     - 0.892

The trim's gain does not survive the detailed route: the skew at ss returns to
route24k's (0.719 ns at sign-off, without the trim). A copy of the check that
lists each register's arrival (func, ss; a trial script, not in the flow), run on
both, shows a shift that is systematic, not scattered: against the mean, the
lane-gated leaves moved up to 0.18 ns earlier from the global route to the
detailed route (``g_lane[8]``, ``[11]``, ``[13]``, ``[18]``, ``[19]`` among them),
and ungated leaves of ``clk_regs`` numbered 127 to 213 up to 0.27 ns later. The
1st and 99th percentiles of the registers went from 5.377 and 5.699 ns (spread
0.322) on the global route to 5.218 and 5.822 ns (0.604) after it. The detailed
route lays the upper nets of ``clk_regs`` that feed those leaves differently from
the global route's estimate; which nets and by how much has not been found. Two
ways remain untried: the trim in the ECO on the extracted routes, now that stuck
routes are routed again in a session of their own (t9c's trim stopped the route at
2,571 violations before that stage existed), and the upper clock nets held to
met3 and met4 from the global route onwards (trial t9e was stopped when the global
route stage's first repair_design had not ended after 30 minutes).

The trim stage is therefore taken out of the flow again (after ``62df368``): it
gains nothing after the detailed route, where route24l's skew and SRAM offset at
ss (0.724 and 0.198 ns) equal route24k's without it (0.719 and 0.188 ns at
sign-off), and it adds about 0.29 ns of insertion delay at ss (register mean
5.477 against 5.190 ns) and some 1,000 resized or inserted delay cells. Its
script stays in the history at ``e21057a``.
