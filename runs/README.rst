Run table
=========

Placement runs time ``func`` and ``scan`` at ss_100C_1v60 with ideal clocks,
placement parasitics, 5% OCV, 10% on the SRAM and the locked uncertainty. They rest
on the SRAM's typical-only view, so every figure here is an estimate until sign-off's
extracted run. Clock-tree and routed runs use propagated clocks; their parasitics
are named in each row.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS func / scan (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - place16
     - ``be23c83`` (16 lanes)
     - placement
     - about -0.02 / not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - 421,290 (synthesis)
   * - place24a
     - ``4973a77`` (24 lanes)
     - placement
     - +0.203 / +5.21
     - 0
     - +0.322 (ideal clocks)
     - 0 (met1 to met4, 22.6% usage)
     - not run
     - 503,442 (synthesis)
   * - place24b
     - ``c653d3a`` (registered stall)
     - placement
     - +0.055 / +5.317
     - 0
     - +0.314 (ideal clocks)
     - not measured
     - not run
     - see synthesis log

   * - place24c
     - ``283435a`` RTL without the SRAM test-mode deselect
     - placement
     - +0.812 / +4.865
     - 0
     - +0.324 (ideal clocks)
     - not measured
     - not run
     - 502,241 (synthesis)
   * - trial trees
     - ``c653d3a`` (place24b placement)
     - clock tree and repair
     - +0.090 at ss, placement parasitics (last trial)
     - 0
     - +0.050 at ff
     - 124 with pin access (macro edges 1.0 um above the grid)
     - not run
     - see ``clock_tree.rst``, ``routing.rst``
   * - place24d
     - ``283435a``
     - placement
     - +1.225 / +4.401
     - 0
     - +0.324 (ideal clocks)
     - see route24d
     - not run
     - 502,241 (synthesis), 47.3% placed
   * - route24d
     - ``283435a``
     - GDS and the whole sign-off run
     - -0.333 / met (extracted, ss; one endpoint)
     - 0
     - -0.006 at ff (one endpoint)
     - 0 (met1 to met4, 24.1% usage)
     - router 0; sign-off: 2,136 met3 min-area, 1 met1 (patches dropped)
     - 48.9% final utilization
   * - place-td
     - ``2d01710``
     - placement
     - +0.498 / +4.970
     - 0
     - +0.312 (ideal clocks)
     - not run
     - not run
     - 738,059 placed (taps included), 46.6%
   * - place-wl
     - ``2d01710`` (no timing-driven reweighting)
     - placement
     - +0.089 / +5.822
     - 0
     - +0.312 (ideal clocks)
     - not run
     - not run
     - 722,925 placed (taps included), 46.3%
   * - route24e
     - ``2d01710`` (one-hot port B), frozen outline
     - GDS without the ECO stage, and the whole sign-off run
     - +0.077 / met (extracted, ss)
     - 0
     - -0.032 at tt, -0.020 at ff (21 endpoints)
     - 0 (met1 to met4, 23.3% usage)
     - router 0; sign-off DRC and routing pass; 2 antenna nets
     - 750,108 final (47.8%), 46.6% placed

   * - route24g
     - ``2d01710``, flow ``5e74bee``
     - GDS without the ECO stage (stopped, ``electrical.rst``), and the whole sign-off
       run
     - -0.218 (26 endpoints) / met (extracted, ss)
     - -3.336 at ss
     - +0.021 (met at every corner)
     - 0 (met1 to met4, 23.3% usage)
     - router 0; sign-off DRC, LVS and routing pass; 2 antenna nets
     - 781,220 final

   * - route24g-e1
     - ``2d01710``, route24g's routed database, ECO stage of ``47a8f46``
     - one round of the ECO stage (six threads), GDS, and the whole sign-off run
     - +0.063 / met (extracted, ss)
     - 0
     - +0.024 (met at every corner)
     - 0
     - ECO route 0; sign-off DRC, LVS, routing and antenna pass; 25 slew pins at ss
     - 779,418 final (sign-off's cell area)
   * - route24g-e2
     - as route24g-e1
     - a second ECO round on route24g-e1 (six threads), GDS, and the whole sign-off
       run
     - met (extracted, ss)
     - 0
     - met
     - 0
     - ECO route 0; 41 slew pins at ss and a port-register skew miss, so the flow
       keeps one round
     - not recorded
   * - route24h
     - ``2d01710``, flow ``fd8c18f`` (started at ``f4d66ad``)
     - ``make signoff`` from a clean checkout at eight threads; revision A's whole
       sign-off run, recorded
     - +0.063 / met (extracted, ss)
     - 0
     - +0.024 (met at every corner)
     - 0 (as route24g)
     - detailed and ECO route 0; sign-off DRC, LVS and routing pass; 2 antenna nets,
       36 slew pins at ss
     - 779,315 final (sign-off's cell area)
   * - route24h-t7d
     - ``2d01710``, route24h's routed database, ECO stage of ``31f5c87``
     - ECO and antenna stages (six threads), GDS; sign-off's antenna, slack,
       clocks, electrical and routing groups only
     - +0.064 / met (extracted, ss)
     - 0
     - +0.010 (met at every corner)
     - 0 (as route24g)
     - ECO route 0; electrical passes; 1 antenna net; clock-pin slew at tt open
     - not recorded
   * - route24i
     - ``2d01710``, flow ``31f5c87`` (started at ``f1e6ed8``)
     - ``make signoff`` from a clean checkout at eight threads; revision A's whole
       sign-off run, recorded
     - +0.064 / met (extracted, ss)
     - 0
     - +0.010 (met at every corner)
     - 0 (as route24g)
     - detailed and ECO route 0; sign-off DRC, LVS, routing and electrical pass;
       1 antenna net; clock-pin slew at tt open
     - not recorded here
   * - route24i-a
     - as route24i, one more antenna session (``1ef2ea7``)
     - antenna stage, GDS, the whole sign-off run (six threads)
     - met
     - 0
     - met
     - 0
     - antenna passes; 1 net over the slew limit at ss (1.029 ns)
     - not recorded
   * - route24h-t7f
     - ``2d01710``, route24h's placement, leaf split in ``flow/cts.tcl``
     - tree, its repair and the global route stage (four threads)
     - +0.118 (global-route estimate, ss)
     - 0
     - +0.002 (ff, estimate)
     - not read
     - not routed
     - not recorded
   * - route24j
     - ``2d01710``, placement ``04a12ab``, tree onwards ``7e58a51``, ECO remainder
       by hand at ``fd5af54``
     - ``make signoff`` from a clean checkout at eight threads with stops; sign-off
       recorded (``reports/signoff_route24j.txt``)
     - -0.751 / met (extracted, ss)
     - -22.25 (func, ss)
     - +0.052
     - 0
     - SIGNOFF FAIL, 25 groups passed: setup and one upper clock net's slew
     - 780,948 (cell area)
   * - route24k
     - ``2d01710``, placement ``73aac09``, tree onwards ``942cab3``
     - ``make signoff`` from a clean checkout at eight threads, one stop; sign-off
       recorded (``reports/signoff_route24k.txt``)
     - +0.123 / met (extracted, ss)
     - 0
     - +0.0001 (ff, port path)
     - 0
     - SIGNOFF PASS for ``ulrx``, 28 groups passed; DRC, LVS, routing, antenna
       and electrical pass
     - 780,307 (cell area)
   * - route24m
     - ``2d01710``, all at ``0f1be7e`` (release 1.0)
     - ``make signoff`` from a clean checkout at eight threads; sign-off recorded
       and run with the release bars (``release.rst``,
       ``reports/signoff_route24m.txt``)
     - +0.120 / met (extracted, ss)
     - 0
     - +0.0005 (ff, port path)
     - 0
     - SIGNOFF PASS for ``ulrx``, 28 groups passed; DRC, LVS, routing, antenna
       and electrical pass
     - 780,350 (cell area)
   * - route24n
     - ``2d01710``, flow at ``8e1209c``
     - ``make signoff`` at eight threads on a copy of route24m's build, rebuilt by
       make from the ECO's slew passes on (``route24n.rst``,
       ``reports/signoff_route24n.txt``); sign-off recorded, then run with the
       release bars
     - +0.058 / met (extracted, ss)
     - 0
     - +0.033 (ff, port path)
     - 0
     - SIGNOFF PASS for ``ulrx``, 28 groups passed, and for ``ulrx_revb``, 29;
       every own check passes, the clock tree included
     - 779,692 (cell area)
   * - route24o
     - ``2d01710``, flow at ``8e1209c``, all at ``dfc0101`` (release 1.1)
     - ``make signoff`` from a clean checkout with an empty build folder at eight
       threads, its revision B step run again after a kill for memory; sign-off
       recorded, then run with the release bars (``route24o.rst``,
       ``reports/signoff_route24o.txt``); every database from the detailed route
       on byte for byte route24n's
     - +0.058 / met (extracted, ss)
     - 0
     - +0.033 (ff, port path)
     - 0
     - SIGNOFF PASS for ``ulrx``, 28 groups passed, and for ``ulrx_revb``, 29;
       every own check passes, the clock tree included
     - 779,692 (cell area)
   * - route24p
     - ``2d01710``, flow at ``f112f23`` (tie cell blockages)
     - ``make signoff`` from a clean checkout with an empty build folder at eight
       threads, revision B's steps run with make's own targets; route24o's
       layout; sign-off recorded, then revision A run with the release bars
       (``route24p.rst``, ``reports/signoff_route24p.txt``)
     - +0.058 / met (extracted, ss)
     - 0
     - +0.033 (ff, port path)
     - 0
     - SIGNOFF PASS for ``ulrx``, 28 groups passed, and for ``ulrx_revb``, 29;
       every own check passes, the clock tree included
     - 779,692 (cell area)
   * - route24q
     - ``2d01710``, flow at ``b12c506`` (own checks on the corner extraction)
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty
       build folder at eight threads, over two sessions; route24o's layout;
       revision B's steps run with make's own targets (``route24q.rst``,
       ``reports/signoff_route24q.txt``)
     - +0.058 / met (extracted, ss)
     - 0
     - +0.033 (ff, port path)
     - 0
     - SIGNOFF PASS for ``ulrx``, 28 groups passed; on the corner extraction the
       SRAM clock pin ``u_win3/u_macro/clk0`` misses its target at ss (+0.106 ns)
     - 779,692 (cell area)
   * - route24r
     - ``2d01710``, flow at ``3196ea0`` (the trim on each corner's extraction)
     - ``make signoff SIGNOFF_ARGS=--record`` at eight threads on a copy of
       route24q's build, from the slew stage on (``route24r.rst``,
       ``reports/signoff_route24r.txt``, ``reports/signoff_revb_route24r.txt``)
     - +0.097 / met (extracted, ss)
     - 0
     - +0.032 (ff, port path)
     - 0
     - SIGNOFF PASS for ``ulrx``, 28 groups passed, and for ``ulrx_revb``, 29; on
       the corner extraction register skew misses its target at ss (0.401 ns)
     - 779,568 (cell area)
   * - route24s
     - ``2d01710``, flow at ``436a0f3`` (the clock split stage)
     - the stages from the clock split on, at eight threads, on a copy of
       route24r's build; make's sign-off targets of both levels, recorded, and
       the release bars of both (``route24s.rst``, ``reports/signoff_route24s.txt``,
       ``reports/signoff_revb_route24s.txt``, ``reports/release_route24s.txt``,
       ``reports/release_revb_route24s.txt``)
     - +0.107 / met (extracted, ss)
     - 0
     - +0.032 (ff, port path)
     - 0
     - SIGNOFF PASS for ``ulrx``, 28 groups passed (29 with the release bars), and
       for ``ulrx_revb``, 29 (30 with the release bars); every own check passes,
       the clock tree on the corner extraction included (release 1.2, built on
       copies of earlier runs' build folders, so not signed off)
     - 779,566 (cell area)
   * - route24t
     - ``2d01710``, flow at ``4aec89f`` (release 1.2's flow)
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an empty
       build folder at eight threads, under way (``route24t.rst``)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached

Records:

* ``trial_synthesis.rst``: cell counts at 16 and 24 lanes and the choice of LANES.
* ``placement.rst``: the floorplan, the placed figures and the worst paths.
* ``stall_path.rst``: slack of the stall path before and after the restructuring.
* ``peak_select.rst``: the one-hot selects of the peak unit, before and after.
* ``clock_tree.rst``: the clock tree, from the stock builder to the committed steps.
* ``routing.rst``: the global-route overflow along the SRAM read edges and its fix.
* ``electrical.rst``: the slew and capacitance misses by driver, their fixes, and
  the ECO stage on the routed database.
* ``revb.rst``: revision B's ECO on route24e and route24g.
* ``ci_time.rst``: the time of each CI step, and placement with and without the
  timing-driven reweighting.
* ``release.rst``: the release 1.0 run, route24m, with both levels' verdicts.
* ``route24n.rst``: the first run with the clock trim, with both levels' verdicts.
* ``route24o.rst``: the release 1.1 run, route24n's flow from an empty build
  folder, with both levels' verdicts.
* ``route24p.rst``: the first run with the tie cell blockages, with both levels'
  verdicts.
* ``route24q.rst``: the first run whose own checks read the corner extraction.
* ``route24r.rst``: the trim on each corner's extraction, its figures on both
  levels, and where its 1 ps of register skew over the target comes from.
* ``route24s.rst``: the clock split stage, and its figures.
* ``route24t.rst``: release 1.2's design and flow in one ``make signoff`` from a
  clean clone, and its stage outputs against route24s's.
* ``reports/signoff_route24d.txt``, ``reports/signoff_route24e.txt``,
  ``reports/signoff_route24g.txt``, ``reports/signoff_route24g_e1.txt``,
  ``reports/signoff_revb_route24g_e1.txt``, ``reports/signoff_route24h.txt``,
  ``reports/signoff_route24h_t7d.txt``, ``reports/signoff_route24i.txt``,
  ``reports/signoff_revb_route24i.txt``, ``reports/signoff_route24i_a.txt``,
  ``reports/signoff_route24j.txt``, ``reports/signoff_revb_route24j.txt`` and
  ``reports/signoff_route24k.txt``, ``reports/signoff_revb_route24k.txt``,
  ``reports/signoff_route24m.txt`` and ``reports/signoff_revb_route24m.txt``,
  ``reports/signoff_route24n.txt`` and ``reports/signoff_revb_route24n.txt``,
  ``reports/signoff_route24o.txt`` and ``reports/signoff_revb_route24o.txt``,
  ``reports/signoff_route24p.txt`` and ``reports/signoff_revb_route24p.txt``,
  ``reports/signoff_route24q.txt``: the
  verdict lines of the whole sign-off runs.
  ``reports/own_checks_route24d.txt``, ``reports/own_checks_route24e.txt`` and
  ``reports/own_checks_route24g.txt``: the project's own checks (the fault runs are
  named in each), and the same for route24g to route24k and route24m to route24q.
  ``reports/worst_paths_route24e.txt``, ``reports/worst_paths_route24g.txt``,
  ``reports/worst_paths_route24m.txt``, ``reports/worst_paths_route24n.txt``,
  ``reports/worst_paths_route24o.txt``, ``reports/worst_paths_route24p.txt`` and
  ``reports/worst_paths_route24q.txt`` (made by ``flow/worst_paths.py``): the worst
  setup and hold paths of each mode.
* ``reports/``: short excerpts of the tools' reports that these records quote.
