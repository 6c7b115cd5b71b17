Route24s: the clock split pass
==============================

Route24s runs the flow of ``436a0f3`` in a clone whose build folder is a copy of
route24r's, with make's content hashes moved to the clone's path. Make rebuilt
only the new clock split stage and everything after it (fill, final views, GDS and
the extraction of each corner); the stages up to the second slew pass have
route24r's inputs and were kept, so ``5_3_eco.odb`` is route24r's. It ran at eight
threads from 16:25 UTC.

The split pass
--------------

Stage times (s): extraction of the slew passes' result 90, 82 and 72 (max, nom,
min), split session 1,164 (most of it the detailed route of the changed nets), its
reroute session 1, antenna session 44 (0 net and 0 pin violations), fill 17, final
views 23, GDS 26.

The split session's own figures, each corner on its own extraction
(``flow/clock_split.tcl``), as its log gives them:

* before: registers 5.546 to 5.948 ns at ss (spread 0.401 ns), SRAM clock pins up
  to 0.083 ns from the register mean;
* first try, ``clkbuf_leaf_382_clk_regs`` ``clkbuf_16`` to ``clkbuf_8``, with the
  stall flop's delay cell ``stall_clock_delay21338`` stepped back to
  ``clkdlybuf4s18_2``: spread 0.401 ns, taken back;
* second try, ``clkdelay_32919002`` ``clkbuf_2`` to ``clkbuf_1``, with
  ``stall_clock_delay21338`` ``clkdlybuf4s15_1`` to ``clkdlybuf4s18_2`` (its flop
  0.055 ns later than before, the size nearest to where it was that makes it no
  earlier): registers 5.613 to 5.972 ns (spread 0.359 ns), SRAM 0.083 ns, kept;
* then no register lay more than 0.36 ns before the latest, and the pass ended with
  two cells resized in place, none to legalise.

The setup sizing found no setup miss (WNS at ss +0.107 ns after the split, against
+0.097 ns before) and the hold repair none (WNS at ff +0.013 ns in the session's
view, as before). Four nets were routed again, with 0 violations.

``make check-clock-tree`` on the final layout (ns, each corner on its own
extraction, both modes alike):

.. list-table::
   :header-rows: 1

   * - Corner (extraction)
     - Register mean
     - Register skew
     - SRAM pin furthest from the mean
     - Result
   * - ss (max)
     - 5.779
     - 0.358 (target 0.4)
     - 0.083
     - passes
   * - tt (nom)
     - 3.213
     - 0.223
     - 0.083
     - passes
   * - ff (min)
     - 2.107
     - 0.156
     - 0.053
     - passes

Against route24r, register skew falls from 0.401 to 0.358 ns at ss and from 0.241
to 0.223 ns at tt, and rises from 0.137 to 0.156 ns at ff; which register sets
the late end at ff was not read. The SRAM clock pins are where they were.

Revision A
----------

``make signoff-a SIGNOFF_ARGS=--record`` (make's own target, which runs the
recorded sign-off and then ``make own-checks``), at eight threads, exit 0:

* ``SIGNOFF PASS ulrx: 28 passed`` (``reports/signoff_route24s.txt``). Setup at ss
  +0.107 ns, now on ``u_peak_unit/near[23]`` to ``u_peak_table/amp_q_q[292]``; the
  path into the stall flop, route24r's worst at +0.097 ns, gained with the flop's
  later clock. Hold at ff +0.032 ns on the port path ``scan_in[1]`` to
  ``u_win1/replay_addr[1]`` (``reports/worst_paths_route24s.txt``). Cell area
  779,566 um2, power 168.6 mW at tt on the workload (estimate), register-port skew
  0.135 ns at ss, clock-pin slew 133.95 ps at tt.
* ``make own-checks``: every check passes, each fault run failing as it must
  (``reports/own_checks_route24s.txt``): the clock tree as above, SRAM address pins
  within 0.0380 ns on the nominal extraction, the lane proof of all 24 lanes, the
  final scan shift, the four-state reset run, the floorplan and utilization (46.6%
  placed, 48.3% final).

Revision A's release bars
-------------------------

``signoff run signoff/ulrx.toml -j 6 --out build/signoff/ulrx_release --release``,
after revision A's recorded run, on the same build: ``SIGNOFF PASS ulrx: 29
passed``, its record group comparing 17 figures with the run's own record
(``reports/release_route24s.txt``).

Revision B
----------

``make revb`` at six threads built revision B's ECO on the final layout beside
revision A's sign-off: 19 spare cells used and one tie cell removed. Its first
recorded sign-off, started beside revision A's release bars and the hand-off,
lost its routing group's router to the kernel's out-of-memory killer (12 GB
resident, while the two sign-off processes held about 11 and 8 GB) and was
stopped. The second start, ``make signoff-revb SIGNOFF_ARGS=--record
NUM_CORES=7``, ran beside the last group (drc) of revision A's release bars and
``make own-checks-revb``: ``SIGNOFF PASS ulrx_revb: 29
passed``, recorded, 21 cells changed (18 added, 3 removed) against at most 1,046,
setup at ss +0.107 ns and hold at ff +0.032 ns on revision A's paths
(``reports/signoff_revb_route24s.txt``). ``make own-checks-revb``: scan shift
passes on all eight chains and fails as it must on the broken copy of chain 5,
and the lane proof of revision B proves 24 of 24 lanes.

Revision B's release bars
-------------------------

``signoff run signoff/ulrx_revb.toml -j 12 --out build/signoff/ulrx_revb_release
--release``, after revision B's recorded run and own checks, on the same build and
alone on the machine: ``SIGNOFF PASS ulrx_revb: 30 passed``
(``reports/release_revb_route24s.txt``). Route24s is the run of release 1.2.

Hand-off and picture
--------------------

``make handoff`` at four threads wrote the 15 views of revision A; revision B's
``flow/handoff.sh`` was stopped by mistake while it listed its views, and ``make
handoff-b`` then ran again to the end, followed by ``make check-models-fault``.
The models' corner check passed for both modes of both revisions (416 arcs
each), and its fault run failed for both (2,864 entries out of order).
``flow/integration_figures.py build route24s`` printed the tables that
``doc/integration.rst`` now gives. ``runs/ulrx_route.png`` is ``make
runs/ulrx_route.png`` on route24s's final layout.
