Route24q: the own checks on the corner extraction
=================================================

Route24q is one ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a clean
clone of ``b12c506`` with an empty build folder, started at 20:20 UTC. Its layout
flow is route24p's. The commit changes the final stage and the checks that read
it: the final stage no longer extracts with the platform's single rule file, the
three corner extractions of ``flow/extract.tcl`` (``6_final_max.spef``,
``6_final_nom.spef``, ``6_final_min.spef``) are made from the final database, and
the clock-tree and SRAM pin-slew checks read them, ss on max, tt on nom and ff on
min. The clock trim's comment changed with it, and revision B's ECO no longer
extracts for its log after writing its views.

The lane proof (``make check-lane-rtl``) came after ``b12c506``, so ``make
signoff``'s own checks in this run do not include it. It is run by hand on this
run's netlists of both revisions, as recorded below.

Progress
--------

Wall-clock seconds from the flow's stage log, at eight threads, against route24p.
This machine is slower again: its global route, which ran with nothing beside
it, took 1.67 times route24p's. CI and the lane proofs shared the first 35
minutes of global placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Route24q
     - Route24p
   * - Synthesis and floorplan stages
     - 144
     - 105
   * - Global placement
     - 3,263
     - 2,387
   * - Stitch, spares, repair, detailed placement
     - 64
     - 50
   * - Tree and its repair
     - 354
     - 241
   * - Global route
     - 3,277
     - 1,959
   * - Detailed route
     - 15,587
     - 8,190

The synthesised netlist equals the one that ``a496f08``'s working checkout built,
apart from the source paths in its attributes, so the lane proofs recorded in
``revb.rst`` and the README hold for this run's revision A netlist too. The
detailed route started at 22:19 UTC and ended at 02:39 UTC. Its first pass left
88,425 violations, and the main loop reached 0 in its 35th iteration. The 86
placement blockages beside the tie cells went in before its antenna rounds and
came out after them. The rounds found 112, 12 and 1 nets over their antenna
ratio, and each route after a repair ended at 0 violations. The net that is left
goes to the ECO stage's antenna rounds. The ECO round's three extractions took 63
to 74 s each, and its ECO session had started when this record was written. Nothing after
the global route has been compared with route24o or route24p, whose builds did not
survive the change of machine: the comparison rests on their committed reports.
At this pace the stages up to the GDS take about ten hours, so ``make signoff``
cannot end within one session on this machine.
