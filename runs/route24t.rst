Route24t: release 1.2 from a clean clone
========================================

Route24t is one ``make signoff SIGNOFF_ARGS=--record`` of ``4aec89f`` at eight
threads in a clean clone with an empty build folder, started at 22:17 UTC on 28
December. ``4aec89f`` holds the design and flow of release 1.2 (``436a0f3``); the
commits after ``436a0f3`` change records and documents only. No build folder was
copied and the run reads no database of another run. Route24s's layout, which the
release describes, was built on copies of route24q's and route24r's build folders,
so this run is the first to build that design and flow from the RTL to GDS in one
``make signoff``.

Progress
--------

Wall-clock seconds of each stage from the flow's stage log, at eight threads, with
nothing else running beside it, against route24q, the last run from an empty
build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Route24t
     - Route24q
   * - Synthesis and floorplan stages
     - 153
     - 144
   * - Global placement
     - 3,080
     - 3,263
   * - Stitch, spares, repair, detailed placement
     - 62
     - 64
   * - Tree and its repair
     - 282
     - 354
   * - Global route
     - 2,982
     - 3,277
   * - Detailed route
     - 14,579
     - 15,587
   * - ECO round
     - extractions 66, 55 and 74, ECO 2,006, reroute 1,092; its antenna stage
       under way from 05:05 UTC
     - 7,446

Stage outputs against route24s
------------------------------

Each stage output was compared after the stage with the file of the same name in
route24s's build folder, once the stage had written it (``cmp``; netlists and text
reports with the source paths and date lines taken out). Route24s's files up to
the ECO round's antenna stage were written by route24q, those of the slew passes
by route24r, and those from the split stage on by route24s. The comparison reads
route24s's folder only and feeds nothing into the run.

.. list-table::
   :header-rows: 1

   * - Output
     - Against route24s
   * - ``1_synth.v``
     - equal apart from the source paths in its attributes
   * - ``2_1_floorplan.odb`` to ``2_6_scan.odb``, ``3_1_global.odb`` to
       ``3_place.odb``, ``4_1_tree.odb``, ``4_cts.odb``, scan chain list, cell
       counts
     - equal byte for byte
   * - ``5_1_grt.guide``
     - equal byte for byte
   * - ``5_1_grt.odb``
     - not equal byte for byte (240 bytes longer, first difference in a count
       stored after the module names); the DEF that OpenROAD writes from each is
       equal byte for byte, and the stage logs are equal apart from the clone's
       path
   * - ``5_2_route.odb``
     - equal byte for byte
   * - ``5_3_eco1_max.spef``, ``5_3_eco1_nom.spef``, ``5_3_eco1_min.spef``
     - equal apart from the date and path lines
   * - ``5_3_eco1_route.odb``
     - equal byte for byte

Not yet run
-----------

The ECO round's antenna stage, the two slew passes, the split stage, fill, the final views and
GDS, both levels' sign-off and own checks, the release bars and the hand-off have
not run yet. A stop of the machine ends the run; it is then taken up again by
``make signoff SIGNOFF_ARGS=--record`` in the same clone, which skips each
finished stage by the content of its inputs, as route24q was. Until both levels
give SIGNOFF PASS and the own checks pass in this run, release 1.2 is not signed
off, and the README's figures remain route24s's.
