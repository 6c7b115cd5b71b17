Route24p: the first run with the tie cell blockages
===================================================

Route24p is one ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a clean
clone of ``f112f23`` with an empty build folder. Its flow is route24o's with one
change, the tie cell blockages around the antenna repair of the detailed route
stage and of the ECO's antenna stage (``flow/tie_blockages.tcl``). It started at
05:12 UTC and wrote the GDS at 10:38 UTC. This record gives the stages that had
ended when it was written; make takes up the stages after the last one that ended
if the run is stopped.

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
