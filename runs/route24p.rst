Route24p: the first run with the tie cell blockages
===================================================

Route24p is one ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a clean
clone of ``f112f23`` with an empty build folder. Its flow is route24o's with one
change, the tie cell blockages around the antenna repair of the detailed route
stage and of the ECO's antenna stage (``flow/tie_blockages.tcl``). It started at
05:12 UTC and wrote the GDS at 10:38 UTC. Revision A signed off at 11:30 UTC and
revision B at 12:10 UTC, both with route24o's figures.

Layout
------

Each stage's result was compared with route24o's build by ``md5sum``:

* ``2_1_floorplan.odb`` to ``4_cts.odb`` are byte for byte route24o's, and the
  global route's guides (``5_1_grt.guide``) are the same file.
* The detailed route placed 86 blockages beside the ``conb_1`` tie cells before its
  antenna rounds and removed 86 after them, and so did each of the ECO's three
  antenna stages. The logs of the detailed route, of the ECO round and of both
  slew passes are route24o's line for line apart from those lines, the clone's
  path and the times: every antenna round repaired the same nets with the same
  diodes, every router pass ended with the same number of violations (0 at the
  end), and each trim took the same steps.
* The databases from ``5_2_route.odb`` on differ from route24o's in their bytes,
  while every extraction that the ECO made of them (max, nom and min, before the
  ECO round and before each slew pass) and the final SPEF are route24o's apart from
  the date line. The final DEF and the final netlist are byte for byte route24o's,
  and the GDS differs only in the time stamps of its library and structures
  (15,767,610 records compared).

Route24p's layout is therefore route24o's. In route24o no antenna diode had been
placed beside a tie cell, so the blockages had nothing to keep off.

Stages
------

Wall-clock seconds from the flow's stage log, at eight threads. The machine was
slower than route24o's, and for the first 15 minutes of global placement the
checks of trial t13a (``clock_tree.rst``, "Dummy loads") shared it at up to ten
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Route24p
     - Route24o
   * - Synthesis and floorplan stages
     - 105
     - 81
   * - Global placement
     - 2,387
     - 1,768
   * - Stitch, spares, repair, detailed placement
     - 50
     - 40
   * - Tree and its repair
     - 241
     - 160
   * - Global route
     - 1,959
     - 1,253
   * - Detailed route
     - 8,190
     - 7,001
   * - ECO round (extraction, ECO, reroute, antenna rounds)
     - 3,416
     - 2,971
   * - First slew pass with the trim, its reroute and antenna sessions
     - 1,599
     - 1,373
   * - Second slew pass with the trim, its reroute and antenna sessions
     - 1,525
     - 1,164
   * - Fill, final views and GDS
     - 70
     - 63

From the start to the GDS took 5 hours 26 minutes, against route24o's 4 hours 25
minutes. CI (``.ci/run`` at ``d4b9e2e``) ran beside the ECO round for 7 minutes.

Revision A
----------

``signoff run signoff/ulrx.toml -j 8 --out build/signoff/ulrx --record``, make's
own step: ``SIGNOFF PASS ulrx: 28 passed`` (``reports/signoff_route24p.txt``). Of
the 89 figures in its report (``report.json``), 88 equal route24o's; the one that
differs is the RTL simulation's run time (5.09 s against 4.05 s). The rows that
it wrote to ``runs/signoff.csv`` are route24o's, so the file is unchanged. The
worst paths of each mode (``reports/worst_paths_route24p.txt``) are route24o's
line for line: setup at ss +0.058 ns (``u_peak_unit/slot_taken[1]`` to
``u_pass_seq/pass_stall``), hold at ff +0.033 ns (``fec_dec_data[7]`` to
``u_dec_fifo/in_data[7]``).

``make own-checks``, make's step after it, passes every check, and each fault run
fails (``reports/own_checks_route24p.txt``). Every line of route24o's excerpt is
in route24p's output as printed, the clock tree's table included: register skew
0.349 ns at ss, SRAM clock pins within 0.100 ns of the register mean at every
corner.

Revision B
----------

To finish within the session, make's own sequence was cut after revision A's step.
``make revb``, the step that ``make signoff`` runs for revision B's layout, was
started by hand once revision A's GDS was written, beside revision A's sign-off
run, as in route24o. The shell that ran ``make signoff``'s recipe was then stopped
before it reached revision B, so ``make signoff`` itself ended with make's
"Killed" line and no exit status of its own, while its revision A step (``make
signoff-a``, the sign-off run and the own checks) ran to its end with exit 0.
Revision B's two steps were run with make's own targets, the same commands that
``make signoff`` runs: ``make signoff-revb SIGNOFF_ARGS=--record`` from 11:22 UTC,
beside revision A's own checks, then ``make own-checks-revb``. Both ended with
exit 0.

Revision B's netlist, DEF and scan chain list are byte for byte route24o's, and
its SPEF differs only in the date line. ``make signoff-revb``: ``SIGNOFF PASS
ulrx_revb: 29 passed`` (``reports/signoff_revb_route24p.txt``), recorded. Of its
95 figures, 94 equal route24o's; the one that differs is the RTL simulation's run
time. The rows that it wrote to ``runs/signoff.csv`` are route24o's. The
disturbance goal counts 21 cells changed (18 added, 3 removed) against at most
1,046; setup at ss is +0.058 ns and hold at ff +0.033 ns, on the same paths as
revision A. ``make own-checks-revb``: the scan shift passes through every chain of
revision B and fails on the copy with the chain that holds the STALL_THR flops
broken.

Release bars
------------

Revision A's run with the release bars (``signoff run signoff/ulrx.toml -j 6 --out
build/signoff/ulrx_release --release``, after revision A's recorded run and own
checks, beside revision B's steps): ``SIGNOFF PASS ulrx: 29 passed``
(``reports/release_route24p.txt``); its lines are route24o's apart from the times
and their order.

Not yet run on route24p when this was written: the release bars of revision B and
``make handoff``.
