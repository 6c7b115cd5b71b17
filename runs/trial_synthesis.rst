Trial synthesis and the lane count
==================================

The first synthesis ran the whole RTL at 16 lanes through the flow's synthesis step
(``make synth``, OpenROAD-flow-scripts with the settings in ``flow/config.mk``). We
then set LANES from the measured count.

What the flow gave at 16 lanes (``build/ulrx/synth_cells.txt``, RTL of commit
``be23c83``):

.. code-block:: text

   group                      cells    area um2
   macros                         8     2280000
   buffers                     3079       14780
   ties                           7          26
   flip-flops                  6738      146172
   clock gates                   18         405
   logic (no buffers, ties)   63421      406484
   all standard cells         66507      421290

Per unit (count including submodules): lane 1,380 to 1,455, peak table 17,751,
peak unit 8,724, each regenerator about 2,300, decision FIFO 2,097, soft FIFO 1,272,
canceller 1,224, sequencer 1,000, registers 997.

The flow maps adders and comparators in Yosys itself rather than through ABC
(``SYNTH_ARGS = -noabc``, empty ``ADDER_MAP_FILE``, ``ABC_AREA = 1``), because ABC's
ripple adders are too slow at the slow corner. That mapping gives about twice as many,
smaller cells for the same logic. The same RTL mapped by Yosys with ABC
(``synth; dfflibmap; abc -D 12500`` on the ss Liberty) gives these counts:

.. list-table::
   :header-rows: 1

   * - LANES
     - ABC-mapped cells
     - Flow cells (logic, buffers and ties aside)
     - Standard-cell area, um2
   * - 16
     - 30,576
     - 63,421 (measured)
     - 421,290 (measured)
   * - 20
     - 32,980
     - not run
     - not run
   * - 24
     - 35,536
     - 76,648 (measured)
     - 503,442 (measured)

We read the requirements' estimate of about 36,000 cells as a count of cells as ABC
maps them, which the estimate itself does not state, and the specification's planned
size of 72,000 cells as the same design in the flow's mapping. Both point to 24 lanes, the largest count allowed, and the cell area at 24
lanes (0.50 mm2 before taps) is the 0.5 mm2 that the floorplan was derived from.
We set LANES = 24. A full search then takes 22 passes, so a symbol holds
22 + 1 + 40 = 63 slots, 130,032 cycles, and leaves 20.6% of the symbol for stalls.

At 24 lanes the flow gave 80,129 standard cells in all (3,474 buffers, 7 ties,
7,938 flip-flops, 26 clock gates), within the 1.5 times the planned size that
sign-off's size check allows (108,000). The 20-lane row was not run through the flow.
