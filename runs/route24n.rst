Route24n: the clock trim in the flow
====================================

Route24n is ``make signoff SIGNOFF_ARGS=--record`` at commit ``8e1209c``, at eight
threads, the first run with the clock trim of ``flow/clock_trim.tcl`` in the slew
stage (``runs/clock_tree.rst``, "Trim on extracted wires in the slew stage").

How it ran
----------

The build folder was a copy of route24m's (the release 1.0 run at ``0f1be7e``), in a
clone at the same path, so that make's content hashes of every input, absolute
paths included, carried over. Make compares the content of each stage's inputs, and
``8e1209c`` changes only the slew stage (``flow/eco_slew.tcl``,
``flow/clock_trim.tcl``) and the Makefile's split of the ECO into two targets, so it
kept synthesis to the ECO's first target (``5_3_eco1_antenna.odb``) and rebuilt the
slew passes and everything after them.

A first start at ``337ecea`` ran the ECO's first round again, before the split, and
its routed result (``5_3_eco1_route.odb``) was byte for byte route24m's (``md5sum``);
it was stopped in its antenna session when the second slew pass was added. Two more
starts were stopped in the first slew pass, before its trim ended, when trials on
route24m's layout (t11b, t11c) showed the faults that ``8e1209c`` mends
(``runs/clock_tree.rst``). A start in a clone at another path began synthesis again,
since the hashes of the SRAM views name their absolute path, and was stopped at once.

Stages
------

Wall-clock seconds from the flow's stage log, at eight threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - Extraction, three corners
     - 95
     -
   * - First slew pass (trim, setup sizing, hold repair, incremental route)
     - 817
     - trim 0.690 -> 0.350 ns at ss, 79 cells; 81 cells changed in all, 134 nets
       routed again; setup at ss +0.015 -> +0.064 ns in the session
   * - Its reroute and antenna sessions
     - 371
     - no violation to route again; 0 antenna nets
   * - Extraction, three corners
     - 88
     -
   * - Second slew pass
     - 637
     - trim 0.372 -> 0.293 ns at ss, 13 cells; 14 cells changed, 29 nets routed
       again; setup at ss +0.070 ns in the session, no hold violation
   * - Its reroute and antenna sessions
     - 333
     - no violation to route again; 0 antenna nets
   * - Fill, final views and GDS
     - 57
     -

Revision A
----------

``signoff run signoff/ulrx.toml -j 8 --out build/signoff/ulrx --record``, make's
own step: ``SIGNOFF PASS ulrx: 28 passed`` (``reports/signoff_route24n.txt``),
recorded in ``runs/signoff.csv``. Figures from its report, against route24m's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route24m
     - Route24n
   * - Setup, func, ss (ns)
     - +0.120
     - +0.058 (``u_peak_unit/slot_taken[1]`` to ``u_pass_seq/pass_stall``)
   * - Setup, scan, ss (ns)
     - +4.788
     - +4.783
   * - Hold, tt / ff (ns)
     - +0.049 / +0.0005
     - +0.096 / +0.033 (``fec_dec_data[7]`` to ``u_dec_fifo/in_data[7]``)
   * - Clock skew at ss, sign-off's figure (ns)
     - 0.763
     - 0.371
   * - Port-register skew at ss (ns)
     - 0.343
     - 0.205
   * - Clock-pin slew at tt (ps)
     - 129.8
     - 137.9
   * - Mean clock arrival at ss / tt / ff (ns)
     - 5.173 / 2.888 / 1.913
     - 5.332 / 2.980 / 1.960
   * - Clock power at tt (mW)
     - 39.72
     - 39.35
   * - Total power at tt (mW)
     - 169.07
     - 168.71
   * - Cell area (um2)
     - 780,350
     - 779,692
   * - Router violations, DRC markers, antenna nets
     - 0, 0, 0
     - 0, 0, 0

``flow/check_clock_tree.sh`` in ``make own-checks`` (``reports/own_checks_route24n.txt``):

.. code-block:: text

   mode  corner  clk mean  clk skew  sram skew sram offset worst slew unclocked  result
   func  ss         5.419     0.349      0.163      -0.086      0.570         0  pass
   scan  ss         5.419     0.349      0.163      -0.086      0.570         0  pass
   func  tt         3.152     0.328      0.127       0.100      0.471         0  pass
   scan  tt         3.152     0.328      0.127       0.100      0.471         0  pass
   func  ff         2.194     0.289      0.110       0.095      0.431         0  pass
   scan  ff         2.194     0.289      0.110       0.095      0.431         0  pass

The SRAM offset at tt, ``u_res0/u_macro/clk0``, meets the 0.1 ns target with under
half a picosecond to spare (the check fails only above 0.100 ns). The second pass's
session read that pin at +0.020, +0.082 and +0.083 ns at ss, tt and ff, and the
route of the 29 nets after it moved it by about 0.02 ns more; ``u_win3/u_macro/clk0``,
which the trim could not move earlier, ends at +0.09 ns or less.

Setup at ss fell from +0.120 to +0.058 ns, on the stall decision's input path. In
sign-off's report the launching flop ``u_peak_unit/slot_taken[1]`` is clocked at
5.731 ns (route24m 5.666) and the stall flop at 5.189 ns (route24m 5.374): the
stall flop sat at the late end of the registers behind its useful-skew delay cell,
and the trim made that cell faster.

Revision B
----------

Make's next steps built revision B's ECO on a copy of route24n's ``6_final.odb``
(19 spare cells used, 1 cell removed in the ECO's own count) and ran
``signoff run signoff/ulrx_revb.toml -j 8 --out build/signoff/ulrx_revb --record``:
``SIGNOFF PASS ulrx_revb: 29 passed`` (``reports/signoff_revb_route24n.txt``),
recorded in ``runs/signoff.csv``. The disturbance goal counts 21 cells changed, 18
added and 3 removed, against at most 1,046, as on route24m. Setup at ss is +0.058 ns
and hold at ff +0.033 ns, on the same paths as revision A. ``make own-checks-revb``
passes: the scan shift simulation passes through every chain of revision B and
fails on the copy with a broken chain.

Nothing in make's run failed, and every step ran once from the last start.

Release bars and hand-off
-------------------------

After the recorded run, ``make release`` ran both levels with the release bars on
the same build, one after the other at eight threads: ``SIGNOFF PASS ulrx: 29
passed`` (``reports/release_route24n.txt``) and ``SIGNOFF PASS ulrx_revb: 30
passed`` (``reports/release_revb_route24n.txt``); their extra group compares the
figures with the record. ``make handoff`` ran beside the first of them at four
threads and wrote 15 views for each revision, and
``flow/integration_figures.py build route24n`` printed the tables now in
``doc/integration.rst``. Route24n is not a release: its build reused route24m's
stages up to the ECO's first target rather than starting from an empty folder.
