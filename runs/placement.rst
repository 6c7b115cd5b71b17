Placement of the full-size block
================================

Runs place24a (RTL ``4973a77``) and place24b (RTL ``c653d3a``), each ``make place``
followed by ``make report``, eight threads.

Floorplan
---------

* Core 2,748.5 by 2,293.0 um (aspect 1.20), derived in ``flow/floorplan.tcl`` from the
  synthesised area at 46% utilization with taps. The placed design reads 47.1%
  (macros, cells and taps over the core, ``flow/check_floorplan.py``).
* Channels: outer 84 um, read 169 um, write 118 um, downlink 140 um, west strip 180 um.
  Macros in two columns, rows R0, MX, R0, MX from the bottom, each top edge 1.0 um above
  a multiple of 6.9 um.
* The 256 read registers sit within 12 um of their ``dout1`` pins, and each SRAM
  address and mask pin has a buffer 6 um away. Worst slew at those pins at ss is
  0.140 ns against the SDC's 0.75 ns.
* Scan: seven chains of 1,122 flops on ``clk`` and one of 86 on ``apb_pclk``.

Results
-------

.. code-block:: text

   MODE func, ss_100C_1v60, placement parasitics
   setup WNS 0.055 ns, TNS 0.000 ns
   hold WNS 0.314 ns, TNS 0.000 ns
   MODE scan, ss_100C_1v60, placement parasitics
   setup WNS 5.317 ns, TNS 0.000 ns

Global routing of place24a found no overflow on met1 to met4 (22.6% usage).
``signoff run --early`` on the stitched database gave SIGNOFF PARTIAL with lock, sdc,
constrained, exceptions and placement passing.

Worst path
----------

The ten worst ``func`` paths all start at the peak unit's drain index
(``u_peak_unit/lane``) and end at its hit registers (``hit_amp_i``, ``hit_amp_q``),
about 27 cells and 2.3 mm long (``reports/place_func_worst.txt``):

.. code-block:: text

   u_peak_unit/hit_amp_i[20]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_4)   11.63   11.57    0.06 (MET)

Synthesis built the 24-way select of the lane result registers as a chain of about
16 nand4 and nor2 levels that runs the length of the lane bank, and repair added 11
buffers along it. This is both depth and distance. The fix is in the RTL: drain the
results through a shift chain, or register the select between two levels. It is
open, because the path meets timing at placement and the change needs the trace
match.

Runtime
-------

Timing-driven global placement took 2,036 s of the 40-minute flow: each timing
reweighting runs a full repair at 80,000 cells, so the flow allows one, at 30%
overflow. A run without timing-driven placement took 73 s and still closed after
repair. CI keeps the timing-driven setting, so its flow step takes about 40 minutes,
against the 20-minute aim.

Failed check
------------

After the stall restructuring the outline grew with the synthesised area, and
``flow/check_floorplan.py`` failed: "84 supply pins without a [power] source and 84
sources off the pins" on each net. The ``[power]`` feed points in
``signoff/ulrx.toml`` were regenerated with ``make power-sources`` and the check
passed. The outline is to be fixed at RTL freeze, which ends this coupling.
