Release 1.0 run (route24m)
==========================

Release 1.1's run is route24o (``route24o.rst``), and release 1.2's is route24s
(``route24s.rst``).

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

Revision B's ECO ran on a copy of route24m's ``6_final.odb`` in the same make. Its
first build, in make's ``signoff-revb`` step, was killed by the kernel's
out-of-memory killer (11.8 GB resident) while revision A's two sign-off runs and
its hand-off shared the machine. Make's next step, ``own-checks-revb``, built it
again from the same inputs, and that build is the one signed off. Its GDS was then
written by the recipe of ``build/revb/7_revb.gds`` (``flow/gds_revb.py``), run by
hand in the same clone, since make had stopped before reaching it again.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``ulrx``
     - ``--record`` (``reports/signoff_route24m.txt``)
     - ``SIGNOFF PASS ulrx: 28 passed``
   * - ``ulrx``
     - ``--release`` (``reports/release_route24m.txt``)
     - ``SIGNOFF PASS ulrx: 29 passed``
   * - ``ulrx_revb``
     - ``--release`` (``reports/signoff_revb_route24m.txt``)
     - ``SIGNOFF PASS ulrx_revb: 30 passed``
   * - ``ulrx_revb``
     - ``--record``, beside the release run
     - SIGNOFF FAIL, 28 groups passed, routing not run to its end
   * - ``ulrx_revb``
     - ``--record``, alone
     - ``SIGNOFF PASS ulrx_revb: 29 passed``

Under the release bars the record group of each level compares the run's figures
with ``runs/signoff.csv``, and passes. Revision A has setup +0.120 ns at ss
(``u_peak_unit/near[23]`` to ``u_peak_table/amp_q_q[292]``) and hold +0.0005 ns at
ff on the port path ``fec_dec_data[7]`` to ``u_dec_fifo/in_data[7]``
(``reports/worst_paths_route24m.txt``). Revision B has setup +0.120 ns and hold
+0.0005 ns, and changes 21 cells against at most 1,046.

Revision B's first record run failed only because the kernel's out-of-memory
killer stopped its routing checker (exit -9) while it ran beside the release run.
It was started again alone and passed, with the same figures.

Own checks
----------

``make own-checks`` (``runs/reports/own_checks_route24m.txt``) passes the
floorplan, scan shift through all eight chains, four-state reset, utilization and
SRAM pin slew checks, each of which fails on its fault run. The clock-tree check
fails, with the same figures as route24k: register skew 0.719 / 0.493 / 0.398 ns
at ss / tt / ff against 0.4 ns at ss, and SRAM clock pins up to +0.189 / +0.156 /
+0.131 ns from the register mean against 0.1 ns. It stays in ``signoff/pending``.
Revision B's scan shift check (``make own-checks-revb``) passes through all eight
chains of ``7_revb.odb``, chain 5 with the two STALL_THR flops at 1,138 flops, and
fails on the copy whose chain 5 leaves one flop out.

Hand-off
--------

``make handoff-a`` and ``make handoff-b`` ran at one thread each on route24m's
layouts and wrote the 15 views of each revision (GDS, LEF abstract, the netlists
without and with supply pins, SPEF at the three extraction corners, the SDC of each
mode, and Liberty models of each mode at ss, tt and ff). None is committed. The
integration notes' tables come from them and from the sign-off reports, through
``flow/integration_figures.py build route24m``.

What was not run
----------------

* ``make release`` as a target: its two command lines were run by hand, as above,
  before the target existed.
* A second clean ``make signoff`` at the release commit. Its build inputs equal
  ``0f1be7e``'s, so none was needed to repeat the figures.
* CI before the release commit landed. It passed at ``cb63b2d`` (5 minutes 29
  seconds), and then at the release commit ``2894d31`` itself (5 minutes 21
  seconds, ``runs/ci_time.rst``).
