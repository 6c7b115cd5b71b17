Route24r: the clock trim on each corner's extraction
====================================================

Route24r is ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a clone of
``3196ea0`` whose build folder is a copy of route24q's, with make's content hashes
moved to the clone's path. Make rebuilt the two slew passes and everything after
them; the stages before them have route24q's inputs and were kept. It started at
07:45 UTC beside route24q's sign-off runs.

Stage times (s): first slew pass 2,460 (extraction 260, slew 2,194, reroute 1,
antenna 1,228 less overlap as logged), second slew pass 1,865 (extraction 247, slew
1,574, reroute 1, antenna 43), fill, final views and GDS 66.

The trim's own figures, each corner on its own extraction: first pass register
spread at ss 0.801 to 0.392 ns, SRAM pins within 0.093 ns (85 cells, 14
legalised), as trial t15a; second pass 0.415 to 0.401 ns, SRAM 0.127 to 0.083 ns
(25 cells). In the second pass the late end (5.958 ns) is set by registers that no
cell can make earlier.

``make check-clock-tree`` on the final layout, run by hand (ns):

.. list-table::
   :header-rows: 1

   * - Corner (extraction)
     - Register mean
     - Register skew
     - SRAM pin furthest from the mean
     - Result
   * - ss (max)
     - 5.779
     - 0.401 (target 0.4)
     - 0.083
     - fails: register skew
   * - tt (nom)
     - 3.213
     - 0.241
     - 0.083
     - passes
   * - ff (min)
     - 2.107
     - 0.137
     - 0.053
     - passes

So the SRAM balance that route24q missed is met, and register skew at ss misses
by 1 ps. Revision A's sign-off: ``SIGNOFF PASS ulrx: 28 passed``
(``reports/signoff_route24r.txt``), setup at ss +0.097 ns and hold at ff +0.032 ns
(``reports/worst_paths_route24r.txt``).

The rest of ``make signoff SIGNOFF_ARGS=--record`` ran on the same build:

* ``make own-checks`` failed on ``check-clock-tree`` alone (the table above). The
  floorplan, final scan, four-state, lane proof (24 of 24 lanes), utilization
  (48.3% final), SRAM address pin slew (worst 0.0380 ns at
  ``u_win2/u_macro/addr1[7]`` on nom, against 0.04 ns) and their fault runs
  passed, each fault run failing as it must.
* Revision B: ``SIGNOFF PASS ulrx_revb: 29 passed``, recorded, 21 cells changed,
  setup at ss +0.095 ns, hold +0.032 ns (``reports/signoff_revb_route24r.txt``).
* ``make own-checks-revb``: scan shift passes on all eight chains, fails as it must
  on the broken copy, and the lane proof of revision B proves 24 of 24 lanes.

Both levels' rows of this run are in the run's clone, not in ``runs/signoff.csv``,
which keeps route24o's rows: route24r misses a clock-tree target. Not run on
route24r: the release bars and the hand-off.

Where the 1 ps comes from
-------------------------

A probe of the final layout on the max extraction at ss (the own check's view)
lists the registers at each end of the spread. The early end is eight registers,
``u_dec_fifo/count[0]``, ``count[5]`` and six of ``u_pass_seq`` (``tag[0]``,
``phase[4]``, ``passes_left[2:4]``, ``last_pass``), at 5.546 to 5.548 ns, all on
``clkbuf_leaf_382_clk_regs``; the next register is at 5.629 ns. The late end is
the peak table's and lane 17's leaves at 5.93 to 5.948 ns, with 22 registers
within 10 ps of it.

The same leaf drives ``stall_clock_delay21338``, the delay cell that clocks the
stall flop ``u_pass_seq/pass_stall`` late (5.917 ns), and the worst setup path of
the sign-off run at ss ends at that flop (+0.097 ns). Every cell above the eight
registers therefore has a sink near the late end as well as early ones, and the
trim moves a cell only where all its sinks lie on one side of its window: it left
them. The leaf alone cannot take them later either: ``clkbuf_8`` moves them by
0.4 ps, and ``clkbuf_4`` takes their clock pins to 0.257 ns of slew at ss, over the
trim's 0.22 ns guard.

The same probe, resizing in the timer only (the wires as extracted):

.. list-table::
   :header-rows: 1

   * - Change
     - Eight registers (ns, ss)
     - Stall flop (ns, ss)
   * - none
     - 5.546 to 5.548
     - 5.917
   * - ``clkdelay_32919002`` ``clkbuf_2`` to ``clkbuf_1``
     - 5.613 to 5.614
     - 5.984
   * - and ``stall_clock_delay21338`` ``clkdlybuf4s15_1`` to ``clkdlybuf4s18_2``
     - 5.613 to 5.614
     - 5.972
   * - or to ``clkbuf_1``
     - 5.613 to 5.614
     - 5.802

The second row with the third gives a register spread of 0.359 ns at ss, with the
stall flop 55 ps later than before; the last would take it 115 ps earlier, past
its setup slack. The clock split stage (``flow/clock_split.tcl``) makes these steps
by rule, and route24s runs it.
