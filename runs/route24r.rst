Route24r: the clock trim on each corner's extraction
====================================================

Route24r is ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a clone of
``3196ea0`` whose build folder is a copy of route24q's, with make's content hashes
moved to the clone's path. Make rebuilt the two slew passes and everything after
them; the stages before them have route24q's inputs and were kept. It started at
07:45 UTC beside route24q's sign-off runs.

Stage times (s): first slew pass 2,460 (extraction 260, slew 2,194, reroute 1,
antenna 1,228 less overlap as logged), second slew pass 1,865 (extraction 247, slew
1,574, reroute 1, antenna 43), fill, final views and GDS 66.

The trim's own figures, each corner on its own extraction: first pass register
spread at ss 0.801 to 0.392 ns, SRAM pins within 0.093 ns (85 cells, 14
legalised), as trial t15a; second pass 0.415 to 0.401 ns, SRAM 0.127 to 0.083 ns
(25 cells). In the second pass the late end (5.958 ns) is set by registers that no
cell can make earlier.

``make check-clock-tree`` on the final layout, run by hand (ns):

.. list-table::
   :header-rows: 1

   * - Corner (extraction)
     - Register mean
     - Register skew
     - SRAM pin furthest from the mean
     - Result
   * - ss (max)
     - 5.779
     - 0.401 (target 0.4)
     - 0.083
     - fails: register skew
   * - tt (nom)
     - 3.213
     - 0.241
     - 0.083
     - passes
   * - ff (min)
     - 2.107
     - 0.137
     - 0.053
     - passes

So the SRAM balance that route24q missed is met, and register skew at ss misses
by 1 ps. Revision A's sign-off: ``SIGNOFF PASS ulrx: 28 passed``
(``reports/signoff_route24r.txt``), setup at ss +0.097 ns and hold at ff +0.032 ns
(``reports/worst_paths_route24r.txt``). The rows that it recorded are in the run's
clone and not in ``runs/signoff.csv``, which keeps route24o's rows until revision B
of the same layout is signed off. Not run yet on route24r when this was written:
the rest of its own checks, revision B, the release bars and the hand-off.
