Release 1.0 run (route24m)
==========================

Route24m is the release run of both revisions. It was started as one
``make signoff`` in a clean clone of ``0f1be7e`` with an empty build folder, at
eight threads, and with ``SIGNOFF_ARGS="--record --release"``. The RTL,
constraints, flow and sign-off configurations of ``0f1be7e`` are those of the
release commit, which adds records, documents, the ``make release`` target and
``flow/integration_figures.py``, none of which the build runs.

Make was started three times. The first start ran synthesis and the floorplan
stages. The run was stopped twice during global placement (once when the session
that started it ended, once to add ``--release`` to the arguments), and make
restarted global placement from its start each time, with the earlier stages
unchanged. From global placement on, every stage ran once, at eight threads.

The sign-off command refuses ``--record`` together with ``--release`` (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of your
own``), so make's two sign-off steps stopped at once, while the own checks and
revision B's build ran as make ordered them. The four sign-off runs were then
started by hand in the same clone, on the same build, with the command lines that
make uses: for each level one run with ``--record`` into make's folder and one
with ``--release`` into a folder of its own, at six threads each, two at a time.
``make release`` now runs the release bars that way.

Stages
------

Revision A's layout is byte for byte route24k's up to the detailed route
(``4_1_tree.odb``, ``4_cts.odb`` and ``5_2_route.odb`` compared with ``cmp``), since
the flow of ``0f1be7e`` differs from route24k's only after it, in the reroute
stage. Times are wall-clock seconds from the flow's stage log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - Global placement
     - 1,943
     -
   * - Tree and its repair
     - 181
     -
   * - Global route
     - 1,503
     - overflow 0
   * - Detailed route
     - 7,315
     - 0 violations; antenna rounds of 112 and 12 nets, 1 net left to the ECO
   * - ECO
     - 841
     - setup at ss -0.390 -> -0.031 ns, route stuck at 620 violations
   * - Reroute
     - 385
     - 277 nets routed again, 0 violations
   * - Antenna session
     - 1,388
     - rounds of 12, 8, 1 and 0 nets, 0 violations
   * - Slew repair, its reroute and antenna rounds
     - 870
     - setup +0.015 -> +0.109 ns at ss in the session, one repeater, 0 violations
   * - Fill, final views and GDS
     - 58
     -

Revision B's ECO ran on a copy of route24m's ``6_final.odb`` in the same make.

Verdicts
--------

Revision A (`runs/reports/signoff_route24m.txt`, `runs/reports/release_route24m.txt`): `SIGNOFF PASS ulrx: 28 passed` in the record run, and `SIGNOFF PASS ulrx: 29 passed` with the release bars, whose extra group compares 17 figures with the record. Revision B: its runs had not ended at this commit.

Own checks
----------

``make own-checks`` (``runs/reports/own_checks_route24m.txt``) passes the
floorplan, scan shift through all eight chains, four-state reset, utilization and
SRAM pin slew checks, each of which fails on its fault run. The clock-tree check
fails, with the same figures as route24k: register skew 0.719 / 0.493 / 0.398 ns
at ss / tt / ff against 0.4 ns at ss, and SRAM clock pins up to +0.189 / +0.156 /
+0.131 ns from the register mean against 0.1 ns. It stays in ``signoff/pending``.
@REVB_SCAN

Hand-off
--------

@HANDOFF

What was not run
----------------

@NOTRUN
