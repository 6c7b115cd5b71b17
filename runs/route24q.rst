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
minutes of global placement. The ECO round was stopped by the end of a session
after its extractions and restarted by ``make signoff SIGNOFF_ARGS=--record`` in
the same clone, which skipped every finished stage by content and ran the round
again from its extractions; the table gives the restarted round.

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
   * - ECO round (extraction, ECO, reroute, antenna rounds)
     - 7,446
     - 3,416
   * - First slew pass with the trim, its reroute and antenna sessions
     - 3,357
     - 1,599
   * - Second slew pass with the trim, its reroute and antenna sessions
     - 3,042
     - 1,525
   * - Fill, final views and GDS
     - 73
     - 70

The synthesised netlist equals the one that ``a496f08``'s working checkout built,
apart from the source paths in its attributes, so the lane proofs recorded in
``revb.rst`` and the README hold for this run's revision A netlist too. The
detailed route started at 22:19 UTC and ended at 02:39 UTC. Its first pass left
88,425 violations, and the main loop reached 0 in its 35th iteration. The 86
placement blockages beside the tie cells went in before its antenna rounds and
came out after them. The rounds found 112, 12 and 1 nets over their antenna
ratio, and each route after a repair ended at 0 violations. The net that was left
went to the ECO stage's antenna rounds. From the start to the GDS the stages took
10 hours 10 minutes of run time, over two sessions. Beside the second slew pass
ran trial t15a (six threads, ``clock_tree.rst``) and revision B's synthesis with
its lane proof.

The clock trim's own figures, on the nominal extraction at every corner, are
route24n's: register spread at ss 0.690 to 0.350 ns and SRAM clock pins 0.186 to
0.099 ns in the first pass (79 cells resized, 9 legalised), 0.372 to 0.293 ns and
0.107 to 0.096 ns in the second (13 cells). Nothing after the global route has
been compared byte for byte with route24o or route24p, whose builds did not
survive the change of machine.

Clock tree and SRAM pin slew on the corner extraction
-----------------------------------------------------

``flow/check_clock_tree.sh`` on ``6_final.odb`` with ``6_final_max.spef`` at ss,
``6_final_nom.spef`` at tt and ``6_final_min.spef`` at ff (``make
check-clock-tree``, run by hand once the three extractions were written, and again
in ``make own-checks``). Both modes read the same; ns, late arrivals:

.. list-table::
   :header-rows: 1

   * - Corner (extraction)
     - Register mean
     - Register skew
     - SRAM clock pins, furthest from the register mean
     - Worst tree slew
     - Result
   * - ss (max)
     - 5.598
     - 0.389 (target 0.4)
     - +0.106, ``u_win3/u_macro/clk0`` (target 0.1)
     - 0.673
     - fails: the SRAM pin
   * - tt (nom)
     - 3.129
     - 0.292
     - +0.089, ``u_win3/u_macro/clk0``
     - 0.459
     - passes
   * - ff (min)
     - 2.058
     - 0.179
     - +0.059, ``u_win3/u_macro/clk0``
     - 0.324
     - passes

On the platform's single rule file route24o read 0.349, 0.328 and 0.289 ns of
register skew and +0.100 ns at ``u_res0/u_macro/clk0`` at tt. The second trim's
own view, on the nominal extraction at every corner, had the register mean at
5.378 ns at ss and ``u_win3/u_macro/clk0`` at +0.093 ns (slow), +0.096 ns
(typical) and +0.090 ns (fast). On the maximum extraction the final tree is 0.22
ns later on the mean at ss, and that pin moves 13 ps further from the mean,
which takes it 6 ps over the target; at tt and ff it stays inside. Register skew meets its target at ss
with 11 ps to spare.

``flow/check_sram_slew.tcl`` on the nominal extraction (``make check-sram-slew``):
all 144 address pins within 0.04 ns, worst 0.0378 ns at ``u_win1/u_macro/addr1[7]``
(``u_res2/u_macro/addr0[3]`` 0.0376 ns on port 0), the write masks tied; passes.
Both fault runs of each check fail as they must, the new ones included: the
nominal SPEF at ss and the maximum SPEF for the pin slew are refused.

Before the ECO, on ``5_2_route.odb`` with the ECO round's extraction, the same
check read 1.054 ns of register skew at ss; after the first slew pass, on its
antenna rounds' result with the second pass's extraction, 0.475 ns and
``u_win3/u_macro/clk0`` at +0.131 ns. The miss is listed in ``signoff/pending``,
and the trim's cause is mended in ``3196ea0`` (the trim keeps each corner's own
extraction), which route24r builds.

Lane proofs
-----------

``tests/formal/lane_rtl.tcl`` on this run's ``1_synth.v`` against ``rtl/``: 24 of
24 lanes proved, 162 compare points each (8 minutes 7 seconds). On revision B's
``1_synth.v`` from this clone (``make build/revb/1_synth.v``) against the patched
RTL: 24 of 24 lanes proved.

Revision A
----------

``signoff run signoff/ulrx.toml -j 8 --out build/signoff/ulrx --record``, make's
own step, from 07:20 UTC beside revision B's layout step and the first slew pass
of route24r: ``SIGNOFF PASS ulrx: 28 passed`` (``reports/signoff_route24q.txt``).
Its figures line equals route24p's, and the rows that it wrote to
``runs/signoff.csv`` are route24o's, so the file is unchanged. The worst paths of
each mode (``reports/worst_paths_route24q.txt``) are route24p's line for line:
setup at ss +0.058 ns (``u_peak_unit/slot_taken[1]`` to ``u_pass_seq/pass_stall``),
hold at ff +0.033 ns (``fec_dec_data[7]`` to ``u_dec_fifo/in_data[7]``). Sign-off's
rtl group again rests 24 of 24,564 points on random runs; the lane proofs above
prove them on this run's netlist.

``make own-checks``, make's step after it, ran every check
(``reports/own_checks_route24q.txt``): all pass but ``check-clock-tree``, which
fails on the SRAM clock pin at ss as above, and each fault run fails as it must.
``make signoff-a`` therefore ended with ``make signoff-a: failed: own-checks``.

Revision B
----------

``make revb`` was started by hand once revision A's GDS was written (07:21 UTC)
and ended at 08:18 UTC. The shell that ran ``make signoff``'s recipe was then
stopped, so that its revision B step would not start a second time, while its
revision A step (``make signoff-a``) ran on. Revision B's sign-off, ``make
signoff-revb SIGNOFF_ARGS=--record``, make's own target, from 08:25 UTC:
``SIGNOFF PASS ulrx_revb: 29 passed`` (``reports/signoff_revb_route24q.txt``),
recorded, with ``runs/signoff.csv`` unchanged and 21 cells changed; its verdict
lines are route24p's apart from the times. ``make own-checks-revb`` then passed,
and its fault run failed as it must.
