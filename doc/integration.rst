TOUBA-ULRX integration notes
============================

``ulrx`` is one flat hard block in sky130hd, the uplink baseband of the access point.
It runs on an 80 MHz main clock and a 50 MHz APB clock, holds eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, and passes the chip's 128-bit downlink
bus from north to south through a two-stage pipe. Revisions A and B share the
outline, the pins, the pin order, the supply pins and the clock tree, and differ in
one register field and the stall rule that it sets (last section).

The figures below come from run route24s, release 1.2 (flow at ``436a0f3``), and
for revision B from its ECO on route24s's final layout. Both revisions pass the
sign-off command there, but route24s was built on copies of earlier runs' build
folders, so release 1.2 is not signed off until one clean ``make signoff`` builds
it (the README's status). The hand-off SPEF and the clock-tree figures are read on the
extraction of each corner with the kit's rules and via resistances (max at ss, nom
at tt, min at ff). Release 1.1 (run route24o) had the same pins, outline and
supplies, and its clock-tree figures were read on the flow's single rule file. The tables of insertion delay, port arcs, scan
chains and power are printed from the run's build folder by
``flow/integration_figures.py``. Every figure that rests on the SRAM's typical-only view is an
estimate (see the section on the SRAM view). Ports and registers are specified in
the interface notes, which this note does not repeat.

Hand-off views
--------------

``make handoff`` writes the views of revision A into ``build/handoff/ulrx`` from the
final database, and those of revision B into ``build/handoff/ulrx_revb`` from the
ECO's database. It packs the layouts as they stand and rebuilds nothing, so each
revision needs its layout first (``make gds``, ``make revb``). A missing layout
stops the target with the name of the missing file, and any view that a step leaves
missing or empty fails it. The folder of a revision is replaced only when all its
views have been written. In both folders the cell is ``ulrx``.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``ulrx.gds``
     - Layout with the standard cells and the macros merged, a copy of the flow's GDS
   * - ``ulrx.lef``
     - Abstract with the pins and the outline. Every layer from li1 to met5 is
       blocked over the whole outline
   * - ``ulrx.v``, ``ulrx_pg.v``
     - Final netlist, without and with supply pins
   * - ``ulrx_max.spef``, ``ulrx_nom.spef``, ``ulrx_min.spef``
     - Parasitics extracted by OpenRCX with the PDK's maximum, nominal and minimum
       rules and the via resistances of the kit's nominal technology LEF, for ss,
       tt and ff in that order
   * - ``ulrx_func.sdc``, ``ulrx_scan.sdc``
     - Constraints of each mode as OpenSTA holds them after reading the mode's SDC,
       with the port budgets' reference pins resolved
   * - ``ulrx_MODE_CORNER.lib``
     - Timing models for the modes ``func`` and ``scan`` at ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95

Each Liberty model is written in an OpenROAD session of its own with one corner
loaded, from the SPEF of its extraction corner. The models are written from a copy
of the constraints without ``set_driving_cell``, so their arcs start at the port and
the chip's own drivers add to them. ``make handoff`` then runs
``flow/check_models.py`` on the three models of each mode: it fails the hand-off
unless every clock-to-output and clock-tree arc, at every table entry, is slower
at ss than at tt and slower at tt than at ff, which a fast model written with a
slow corner loaded would not be. Its fault run (``make check-models-fault``) puts
the ss model in the ff place and must fail. On route24s's views it read 416 arcs
in each set and passed for both modes and both revisions, and the fault run failed
with 2,864 entries out of order. The SDC files keep the block's drivers
(``sky130_fd_sc_hd__buf_4`` on every input) and loads (10 fF on every output).
The reasons for each exception stand in the constraint sources under
``constraints/``.

Outline and pins
----------------

The die is 2,806.46 by 2,344.64 um, the outline derived for 46% utilization at RTL
freeze (the specification's floorplan section), with the core inset by 10.12 um on
the west and east and 10.88 um on the south and north.

``flow/pin_order.cfg`` holds the pin order, and ``flow/pins.tcl`` places the pins
from it. The signal pins on the west and east edges are 1.0 by 0.3 um on met3, 20
met3 tracks (13.6 um) apart. ``clk`` stands at the middle of the west edge. The
downlink bus pins are 0.28 by 1.0 um on met2, on every second met2 track (0.92 um),
in the channel between the two macro columns, and ``dl_in[k]`` lies directly above
``dl_out[k]``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Span (um)
   * - west, south to north
     - ``scan_out[7:0]``, ``scan_in[7:0]``, ``scan_en``, ``test_mode``,
       ``fe_ready``, ``fe_q[7:0]``, ``fe_i[7:0]``, ``fe_first``, ``fe_valid``,
       ``rst_n``, ``clk``, ``apb_presetn``, ``apb_pclk``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``,
       ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``, ``apb_prdata[0:31]``
     - y 655.86 to 2,301.46, ``clk`` at y 1,172.66
   * - east, south to north
     - ``fec_flush``, ``fec_dec_ready``, ``fec_dec_valid``, ``fec_dec_data[0:9]``,
       ``fec_soft_ready``, ``fec_soft_valid``, ``fec_soft_data[0:29]``
     - y 873.46 to 1,471.86
   * - north, west to east
     - ``dl_in[0:127]``
     - x 884.35 to 1,001.19
   * - south, west to east
     - ``dl_out[0:127]``
     - x 884.35 to 1,001.19

The block has 423 signal pins. The supply pins are described under power below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``scan``
     - Uncertainty, setup and hold
   * - ``clk``
     - ``clk``
     - 12.5 ns
     - 40 ns
     - 0.4 ns, 0.05 ns
   * - ``apb_pclk``
     - ``apb_pclk``
     - 20 ns
     - 40 ns
     - 0.6 ns, 0.05 ns

The two clocks are asynchronous, and every crossing between them lies inside the
block behind its own synchronizers. The chip needs no timing between them.

The block carries its own clock trees, so the chip sees a large insertion delay at
``clk``. The chip's tree should treat the ``clk`` and ``apb_pclk`` ports as sinks
with the insertion delay below, so that the block's registers are balanced with the
chip's. The Liberty models give the same delay as their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, measured without the port's driver.

.. list-table:: Insertion delay on route24s (ns)
   :header-rows: 1

   * - Corner
     - RC
     - ``clk`` mean
     - ``clk`` register skew
     - ``clk`` SRAM pins from the register mean
     - ``apb_pclk`` mean
   * - ss_100C_1v60
     - max
     - 5.504
     - 0.358
     - up to +0.083
     - 1.241
   * - tt_025C_1v80
     - nom
     - 3.060
     - 0.223
     - up to +0.083
     - 0.704
   * - ff_n40C_1v95
     - min
     - 2.007
     - 0.156
     - up to +0.053
     - 0.475

The means are the sign-off run's figures, midway between the early and the late
arrival over the registers, with the SPEF of each corner, and they are the arrivals
that the port budgets count from. The skew and the SRAM offsets are late arrivals
with the 5% derate, measured by ``flow/check_clock_tree.sh`` with the flow's
nominal SPEF at every corner. Both meet the specification (0.4 ns of skew at ss,
100 ps for the SRAM pins at every corner); the SRAM pin at tt does so with under
half a picosecond to spare. The chip sees
these figures only through the block's own paths, which sign-off times with them.

Port timing
-----------

The block's budgets count from the mean clock arrival at its registers, with a
minimum delay of 0 on every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``fe_``
     - ``clk``
     - 5.6
     - 5.6
   * - ``fec_``
     - ``clk``
     - 5.0
     - 5.0
   * - ``dl_``
     - ``clk``
     - 6.0
     - 6.0
   * - ``apb_``
     - ``apb_pclk``
     - 11.0
     - 11.0
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 2.0
     - 2.0
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 2.0
     -

The models give what the chip sees at the ports, from the edge at the block's clock
port. A negative setup lets data arrive after that edge. The large holds on the clk
interfaces come from the insertion delay and are met when the chip balances the
block as above. The table gives the worst bit of each interface in the ``func``
models, with clock to output at 10 fF.

.. list-table:: Port arcs of the route24s models (ns)
   :header-rows: 1

   * - Interface
     - Setup ss
     - Hold ss
     - Clock to output ss
     - Setup ff
     - Hold ff
     - Clock to output ff
   * - ``fe_``
     - 0.058
     - 3.797
     - 8.520 to 8.644
     - -0.016
     - 1.451
     - 3.029 to 3.110
   * - ``fec_``
     - -1.597
     - 4.488
     - 6.490 to 7.695
     - -0.778
     - 1.701
     - 2.335 to 2.725
   * - ``dl_``
     - -3.341
     - 4.175
     - 6.327 to 7.021
     - -1.351
     - 1.576
     - 2.294 to 2.498
   * - ``apb_``
     - 1.607
     - 0.599
     - 2.195 to 3.174
     - 0.458
     - 0.284
     - 0.784 to 1.079
   * - ``scan_`` on ``clk``
     - -3.049
     - 4.618
     - 6.551 to 8.093
     - -1.116
     - 1.703
     - 2.381 to 2.923
   * - ``scan_`` on ``apb_pclk``
     - -0.303
     - 0.589
     - 2.799 to 2.992
     - -0.175
     - 0.254
     - 1.018 to 1.040

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low
     - Release
   * - ``rst_n``
     - ``clk``
     - 100 ns and three ``apb_pclk`` cycles
     - two-flop synchronizer on ``clk``
   * - ``apb_presetn``
     - ``apb_pclk``
     - 80 ns
     - two-flop synchronizer on ``apb_pclk``

Both resets are active low and may be asserted and released at any time, with no
relation to either clock. Each clears only its own domain. The minimum of ``rst_n``
lets the APB half see the clk domain's reset through its synchronizer, and below
30 MHz the three ``apb_pclk`` cycles are the longer term. The 80 ns of
``apb_presetn`` hold at any ``apb_pclk`` up to 50 MHz and are four cycles at 50 MHz.

While the clk domain is in reset, ``fe_ready``, ``fec_dec_ready`` and
``fec_soft_valid`` are low and ``fec_flush`` is high, and ``fec_flush`` stays high
for four ``clk`` cycles after release. The FEC decoder must drop what it holds for
the block while ``fec_flush`` is high. The downlink pipe has no reset.

Inside the block each reset reaches its synchronizer within one period of its
domain's clock (12.5 ns for ``rst_n``, 20 ns for ``apb_presetn``), and no hold
applies from the reset ports. In test mode the synchronizers are bypassed, so the
tester drives both resets straight from the pins and holds them high through shift.

Test
----

The block has full mux-D scan, with eight chains stitched by the flow. Shift runs
with ``test_mode`` and ``scan_en`` high and both clocks at 25 MHz, which is the
``scan`` mode of the constraints. ``test_mode`` bypasses the reset synchronizers and
deselects both ports of every macro, so the macros keep their contents through scan,
and ``scan_en`` opens every clock gate. In functional use both pins must be held
low. The constraints time shift only, so capture at the functional clock is not a
signed-off mode.

.. list-table:: Scan chains on route24s
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 5
     - ``clk``
     - 1,136
   * - 6
     - ``clk``
     - 1,134
   * - 7
     - ``apb_pclk``
     - 86

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Each ``scan_out`` follows
the last flop of its chain in every mode, although the RTL ties it low. The 256
flops of the downlink pipe are in the clk chains, so ``dl_out`` carries chain data
during shift. The chain lengths of a layout are recorded in ``scan_chains.txt`` of
its build folder, and the scan shift simulation passes through all eight chains of
route24s's final netlist.

Power
-----

The block has one supply, VDD and VSS, at 1.8 V at tt. The grid has met1 rails
0.48 um wide along the rows, met4 straps 1.6 um wide at a 27.14 um pitch over the
logic areas, and met5 straps 1.6 um wide at a 27.2 um pitch, running west to east
across the whole block. Each macro's vccd1 and vssd1 stripes on met4 join the met5
straps that cross them. The abstract blocks every layer, so the chip routes
nothing over the block.

The supply pins are the met5 strap ends on the west and east edges, 1.6 by 1.6 um.
Each net has 85 pins on each of the two edges, one at every strap, at the same y on
both edges (``flow/grid.tcl``).

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Pins
     - Centres (um)
   * - VDD
     - 170 on met5
     - x 0.80 and 2,805.66, y 38.08 + 27.2 k for k from 0 to 84
   * - VSS
     - 170 on met5
     - x 0.80 and 2,805.66, y 24.48 + 27.2 k for k from 0 to 84

The chip's grid must reach every pin on both edges, since the static drop below was
found with the supplies ideal at all 170 pins of each net.

.. list-table:: Power and static drop on route24s
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the sustained workload, ``func``, tt_025C_1v80
     - 168.6 mW, of which the macros take 67.5 mW and the clock 39.3 mW (estimate)
   * - Static drop, VDD
     - 0.38% (6.78 mV)
   * - Static drop, VSS
     - 0.36% (6.45 mV)

The macro power is the Liberty's clock-pin power with 4 mW added on each of the
eight macros, which overstates the three that are active at a time. The activity
comes from a simulation without cell delays, so glitch power is left out. The drop
of the chip's grid up to the block's pins adds to the block's own, so the chip's
budget for each rail must cover both.

SRAM typical-only view
----------------------

The macros have a Liberty view at tt_025C_1v80 only. Every corner reads it, and the
constraints derate the macros' cell delays by 10% early and late. These figures rest
on it and are estimates:

* the internal setup and hold at ss and ff of every path into or out of a macro,
  including the read data that arrives after the falling edge, and so the slack
  behind every Liberty model,
* the clock balance of the macro clock pins in the insertion-delay table,
* the SRAM pin slew limits (0.04 ns on the address and write-mask pins),
* the macro power, and with it the power and static drop above.

No port arc of the models passes through a macro. Every macro pin is driven from or
captured by a register inside the block, and ``test_mode``, the one port that
reaches the macros' selects, is a constant in both modes.

Downlink bus
------------

``dl_out`` equals ``dl_in`` of exactly two ``clk`` cycles earlier, in every cycle,
with or without reset, because the pipe has no reset. Its value in the first two
cycles after ``clk`` starts is undefined. Stage 1 sits at the north end of the
channel between the macro columns and stage 2 at its south end, so the bus crosses
the block in one straight run. The chip must give ``dl_in`` and ``dl_out`` the
6.0 ns budgets above, and a chip that needs the bus during scan shift cannot use
this block's pipe for it.

Revisions A and B
-----------------

Revision B is a functional ECO on a copy of revision A's routed database, with its
own sign-off configuration (``ulrx_revb``) under the same limits. It supports the FEC decoder's burst return.
With STALL_THR at 0 the two revisions behave alike at every port.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - CTRL bits 5:4, STALL_THR
     - Reserved, reads 0 and ignores writes
     - Read and write, reset 0, taken at the next load pass
   * - Throttle stall of a pass
     - While the decision FIFO is empty and decisions are in flight
     - While the decision FIFO holds no more than STALL_THR decisions and decisions
       are in flight
   * - Netlist
     - As synthesized
     - Two spare flops become the STALL_THR register, 17 spare gates decode, write
       and read it back, 16 repeaters carry two APB address bits about 2 mm to the
       spares, and one tie cell is removed
   * - Cells added, removed, moved or resized
     -
     - 21 (18 added, 3 removed, 0 moved, 0 resized), against at most 1,046
   * - Outline, pins, pin order, supply pins, placement, clock tree
     - As in the views
     - Unchanged from revision A
   * - Scan
     - Eight chains as above
     - The two new flops join one clk chain on their own clock leaf (chain 5, to
       1,138 flops)
   * - Hand-off views
     - ``build/handoff/ulrx``
     - ``build/handoff/ulrx_revb``

Software can tell the revisions apart by writing a nonzero STALL_THR and reading
CTRL back. Revision B's layout comes from the ECO on route24s.
