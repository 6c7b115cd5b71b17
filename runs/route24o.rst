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

Revision B's recorded run, both levels' runs with the release bars and the
hand-off views were running when this record was first written.
