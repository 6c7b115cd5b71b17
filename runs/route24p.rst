Route24p: the first run with the tie cell blockages
===================================================

Route24p is one ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a clean
clone of ``f112f23`` with an empty build folder. Its flow is route24o's with one
change, the tie cell blockages around the antenna repair of the detailed route
stage and of the ECO's antenna stage (``flow/tie_blockages.tcl``). It started at
05:12 UTC. This record gives the stages that had ended when it was written; the
run goes on in the same clone, and make takes up the stages after the last one
that ended if it is stopped.

How far it got
--------------

Each stage's database was compared with route24o's build by ``md5sum``:

* ``2_1_floorplan.odb`` to ``4_cts.odb`` are byte for byte route24o's, and the
  global route's guides (``5_1_grt.guide``) are the same file.
* The detailed route placed 86 blockages beside the ``conb_1`` tie cells before its
  antenna rounds and removed 86 after them. Its log is route24o's line for line
  apart from those two lines and the times, so every antenna round repaired the
  same nets with the same diodes and every router pass ended with the same number
  of violations (0 at the end). ``5_2_route.odb`` differs from route24o's in its
  bytes, while the ECO's extraction of it at the max, nom and min rules
  (``5_3_eco1_*.spef``) is route24o's apart from the date line. The wiring and
  the cells are therefore the same: in route24o no diode of these rounds was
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
   * - Global placement
     - 2,387
     - 1,768
   * - Tree and its repair
     - 241
     - 160
   * - Global route
     - 1,959
     - 1,253
   * - Detailed route
     - 8,190
     - 7,001
