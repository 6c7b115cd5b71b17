Route24o: the release 1.1 run
=============================

Route24o is one ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a clean
clone of ``dfc0101`` with an empty build folder: the flow of route24n (``8e1209c``,
the clock trim in the slew stage), which the commits after it leave unchanged, run
from synthesis with nothing reused. Route24n had rebuilt only the ECO's slew passes
and the steps after them, on a copy of route24m's build folder.

How it ran
----------

Make ran every stage once, from synthesis to revision B's own checks, from one
start at 21:46 UTC. Once the GDS was written, ``make revb`` was started in the
same clone beside revision A's sign-off run, so that make's own step for revision
B found it up to date; it is the step that ``make signoff`` runs next, with the
same command. After revision A's recorded run and own checks, its run with the
release bars (``signoff run signoff/ulrx.toml -j 6 --out
build/signoff/ulrx_release --release``, the command of ``make release`` at six
threads) ran beside revision B's recorded run, and revision B's run with the
release bars followed that.

Reproduction
------------

Each stage's database was compared with route24n's build by ``md5sum``:
``2_1_floorplan.odb`` to ``2_6_scan.odb``, ``3_1_global.odb`` to ``4_cts.odb``,
``5_2_route.odb``, ``5_3_eco1_route.odb``, ``5_3_eco1_antenna.odb``,
``5_3_eco.odb``, ``6_final.odb`` and the final netlist are byte for byte route24n's,
and ``6_final.def`` is the same apart from its header. ``5_1_grt.odb`` differs in
a few bytes (one object count 12 apart, 48 bytes longer), while its route guides
are byte for byte the same and its instances, their masters, places and
orientations and every net's pins are the same, as listed from both databases; the
detailed route read from it gave the same database. The GDS differs only in the
time stamps of its structures (2,872 bytes). The synthesised netlist differs only
in the source paths of its attributes, which name the clone.

Stages
------

Wall-clock seconds from the flow's stage log, at eight threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - Synthesis and floorplan stages
     - 81
     -
   * - Global placement
     - 1,768
     -
   * - Stitch, spares, repair, detailed placement
     - 40
     -
   * - Tree and its repair
     - 160
     -
   * - Global route
     - 1,253
     - overflow 0
   * - Detailed route
     - 7,001
     - 0 violations
   * - ECO round (extraction, ECO, reroute, antenna rounds)
     - 2,971
     - 0 violations, 0 antenna nets
   * - First slew pass with the trim, its reroute and antenna sessions
     - 1,373
     - trim 0.690 -> 0.350 ns at ss, 79 cells, as in route24n
   * - Second slew pass with the trim, its reroute and antenna sessions
     - 1,164
     - trim 0.372 -> 0.293 ns at ss, 13 cells, as in route24n
   * - Fill, final views and GDS
     - 63
     -

From the start to the GDS took 4 hours 25 minutes.

Revision A
----------

``signoff run signoff/ulrx.toml -j 8 --out build/signoff/ulrx --record``, make's
own step: ``SIGNOFF PASS ulrx: 28 passed`` (``reports/signoff_route24o.txt``),
recorded in ``runs/signoff.csv``. Of the 89 figures in its report
(``report.json``), 88 equal route24n's; the one that differs is the RTL
simulation's run time (4.05 s against 3.66 s). The worst paths of each mode
(``reports/worst_paths_route24o.txt``, by ``flow/worst_paths.py``) are route24n's,
line for line. The figures, as in route24n:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route24o
   * - Setup, func, ss (ns)
     - +0.058 (``u_peak_unit/slot_taken[1]`` to ``u_pass_seq/pass_stall``)
   * - Setup, scan, ss (ns)
     - +4.783
   * - Hold, tt / ff (ns)
     - +0.096 / +0.033 (``fec_dec_data[7]`` to ``u_dec_fifo/in_data[7]``)
   * - Clock skew at ss, sign-off's figure (ns)
     - 0.371
   * - Port-register skew at ss (ns)
     - 0.205
   * - Clock-pin slew at tt (ps)
     - 137.9
   * - Mean clock arrival at ss / tt / ff (ns)
     - 5.332 / 2.980 / 1.960
   * - Clock power / total power at tt (mW)
     - 39.35 / 168.71
   * - Cell area (um2)
     - 779,692
   * - Router violations, DRC markers, antenna nets
     - 0, 0, 0

``make own-checks`` passes every check, and each fault run fails
(``reports/own_checks_route24o.txt``). ``flow/check_clock_tree.sh``:

.. code-block:: text

   mode  corner  clk mean  clk skew  sram skew sram offset worst slew unclocked  result
   func  ss         5.419     0.349      0.163      -0.086      0.570         0  pass
   scan  ss         5.419     0.349      0.163      -0.086      0.570         0  pass
   func  tt         3.152     0.328      0.127       0.100      0.471         0  pass
   scan  tt         3.152     0.328      0.127       0.100      0.471         0  pass
   func  ff         2.194     0.289      0.110       0.095      0.431         0  pass
   scan  ff         2.194     0.289      0.110       0.095      0.431         0  pass

The SRAM pin ``u_res0/u_macro/clk0`` is again at +0.100 ns at tt, under half a
picosecond inside the target, and setup at ss is again +0.058 ns on the stall
decision's input path (``route24n.rst``).

The recorded run rewrote revision A's rows of ``runs/signoff.csv`` with the same
values, so the file is unchanged from route24n's record.

Revision B
----------

Revision B was built by ``make revb`` beside revision A's sign-off run, as above;
its database (``7_revb.odb``) and netlist are byte for byte route24n's. Make's own
step for it, ``signoff run signoff/ulrx_revb.toml -j 8 --out build/signoff/ulrx_revb
--record``, was killed by the kernel for memory (out of memory) about 18 minutes in, after
its mutants group: revision A's run with the release bars and the hand-off session
ran beside it, and their memory together passed the machine's 47 GB. ``make
signoff`` therefore ended with exit 2 (``make signoff: failed: signoff-revb``)
after it had run ``make own-checks-revb``, which passed: the scan shift passes
through every chain of revision B and fails on the copy with the chain that holds
the STALL_THR flops broken. A run of revision B's release bars that the run's
script then started was stopped at once, since revision B had no record of its
own yet.

Make's step was then run again alone, with make's own target (``make signoff-revb
SIGNOFF_ARGS=--record``), on the same build: ``SIGNOFF PASS ulrx_revb: 29 passed``
(``reports/signoff_revb_route24o.txt``), recorded. Of its 95 figures, 94 equal
route24n's; the one that differs is the RTL simulation's run time. The rows it
wrote to ``runs/signoff.csv`` are route24n's. The disturbance goal counts 21 cells
changed, 18 added and 3 removed, against at most 1,046; setup at ss is +0.058 ns
and hold at ff +0.033 ns, on the same paths as revision A.

Release bars and hand-off
-------------------------

Revision A's run with the release bars (``signoff run signoff/ulrx.toml -j 6 --out
build/signoff/ulrx_release --release``, after revision A's recorded run and own
checks): ``SIGNOFF PASS ulrx: 29 passed`` (``reports/release_route24o.txt``); its
lines are route24n's apart from the times.

Revision B's run with the release bars (``signoff run signoff/ulrx_revb.toml -j 8
--out build/signoff/ulrx_revb_release --release``, after its recorded run, alone):
``SIGNOFF PASS ulrx_revb: 30 passed`` (``reports/release_revb_route24o.txt``); its
lines are route24n's apart from the times.

``make handoff`` ran at ``ea31c45`` in a clone whose build folder read route24o's
layouts of both revisions (``6_final`` and ``7_revb``), at four threads beside
revision A's sign-off runs. It wrote 15 views for each revision, and the models'
corner check passed for both modes of both revisions (416 arcs each); its fault
run, with the ss model in the ff place, failed with 2,864 entries out of order.
The views are route24n's but for the date line of each SPEF and the time stamps
of the GDS. ``flow/integration_figures.py`` on route24o's build and views printed
the tables of route24n but for the run's name, and ``doc/integration.rst`` now
names route24o.
