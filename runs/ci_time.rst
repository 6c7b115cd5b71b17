CI time
=======

``make ci`` took 48 minutes from a clean clone against the 20-minute aim. We timed
every step from an empty build folder on RTL ``2d01710``, with ``NUM_CORES=4`` and
the sign-off command held to four cores, on a machine shared with other runs. The
steps ran one at a time, each under ``/usr/bin/time``, and the stage times come from
``build/ulrx/logs/times.txt``. Global placement ran with each output line stamped,
which gives its parts.

Before
------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Parts
   * - Views, synthesis, floorplan
     - 78
     - synthesis 63, six floorplan stages 13
   * - Global placement (place-td)
     - 2,088
     - see below
   * - Scan stitch
     - 5
     -
   * - ``check-floorplan``, ``check-floorplan-fault``
     - 6, 11
     -
   * - Early sign-off
     - 120
     - sdc, constrained, exceptions and taps
   * - ``check-scan``
     - 161
     - two Icarus runs of about 80 s, one on the stitched netlist and one on a broken copy
   * - ``ci-function``
     - 246
     - design 2, bench 81, coverage 82, mutants 245, run side by side
   * - ``ci-trace``
     - 247
     - Verilator's C++ build at -Os 241, the workload a few seconds
   * - ``ci-formal``
     - 135
     - pass_stall 1, table_clear 83 (its free-clear BMC), peak_select 49
   * - ``ci-four-state``, ``ci-model``
     - 1, 15
     -
   * - Sum
     - 3,113
     -

Global placement:

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s)
   * - Read, channel cells, initial placement
     - 9
   * - Nesterov iterations to 29% overflow
     - 47
   * - Timing-driven reweighting: repair_design (4,610 buffers, 5,719 resized)
     - 1,119
   * - Reweighting: timing graph and slacks
     - 223
   * - Reweighting: rebuffer of every driver (74,883 pins)
     - 651
   * - Nesterov iterations to 10% overflow
     - 21

The reweighting takes 33 of the stage's 35 minutes. A profile of the rebuffer
shows much of its time in walking the pins of large nets.

Placement without the reweighting
---------------------------------

We placed once more without ``-timing_driven`` (place-wl) and carried both
placements through ``make report``:

.. list-table::
   :header-rows: 1

   * - Figure
     - place-td
     - place-wl
   * - Global placement (s)
     - 2,088
     - 186 (inside a parallel CI run)
   * - ``3_4_repair`` (s)
     - 39
     - 1,102
   * - Utilization at the stitch (``check-floorplan``)
     - 46.1%, no failure
     - 44.8%, no failure
   * - Utilization at ``3_place``
     - 46.6%
     - 46.3%
   * - Setup WNS ``func`` at placement (ns)
     - +0.498
     - +0.089
   * - Setup WNS ``scan`` (ns)
     - +4.970
     - +5.822
   * - Hold WNS (ns)
     - +0.312
     - +0.312
   * - ``pass_stall`` endpoint slack (ns)
     - +0.50
     - +0.29
   * - HPWL after detailed placement (um)
     - 4,122,784
     - 3,930,649

Without the reweighting, ``flow/repair.tcl`` does the same buffering, so the flow
saves only about 14 minutes. It also gives up 0.41 ns at placement, 0.21 ns of
it on the stall path. We therefore keep the reweighting in the flow.

Change
------

* CI places with ``ULRX_GPL_TIMING=0``. Its checks at this stage (floorplan,
  early sign-off, scan shift) judge constraints, macros, pins, taps, supplies and
  chains but no slack, and all of them pass on place-wl. The setting is a stamped
  input of ``3_1_global``, so a database placed one way is never reused for the
  other.
* ``make ci`` runs its steps as four parallel jobs with ``-k``, the flow first.
  ``check-scan``, ``ci-formal`` and ``ci-flow`` are split into targets that share
  no output.
* The trace bench is compiled at -O0. The 74,020-cycle trace still matches and
  still reports a mismatch on a changed reference.
* The ``[power]`` feed points in ``signoff/ulrx.toml`` follow the fixed outline.
  ``check-floorplan`` failed on them before, on both placements.

After
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Result
   * - ``ci-trace`` alone
     - 48 s
     - TRACE MATCH
   * - ``make ci`` from a clean clone, four cores
     - 8 min 46 s
     - exit 0, every step passed
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``7aa18a3``, 15 cores
     - 5 min 59 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``088ceef``, 15 cores,
       beside a flow run at eight threads
     - 6 min 22 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``75ddac4``, 15 cores,
       beside a global route at eight threads
     - 6 min 40 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``903b89f``, 15 cores,
       beside an ECO antenna stage and a sign-off run
     - 6 min 15 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``7aa3c3c``, 15 cores,
       beside revision B's ECO at eight threads and a sign-off run at four
     - 7 min 45 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``98eff36``, 15 cores,
       beside revision B's ECO and a sign-off run at six threads
     - 4 min 58 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``367b4ce``, 15 cores,
       beside an antenna session at eight threads and a detailed route at six
     - 5 min 30 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``678edb7``, 15 cores,
       beside an antenna session at nine threads and a detailed route at six
     - 6 min 13 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``cc07b5e``, 15 cores,
       beside a detailed route at eight threads and a synthesis
     - 6 min 19 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``01c00fd``, 15 cores,
       beside a global placement at eight threads
     - 5 min 11 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``cb63b2d``, 15 cores,
       beside two detailed routes at eight and six threads
     - 5 min 29 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``2894d31`` (release
       1.0), 15 cores, beside a sign-off run at eight threads
     - 5 min 21 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``2932b41``
       (route24n's records), 15 cores, beside a sign-off run at eight threads
     - 4 min 38 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``f51f94b`` (the
       hand-off models' corner check), 15 cores, beside the global placement of
       route24o at eight threads
     - 4 min 28 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``b834d9c`` (release
       1.1's records and the tie cell blockages), 15 cores, with no other run
     - 5 min 54 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``d4b9e2e`` (route24p
       under way), 15 cores, beside route24p's ECO round at eight threads
     - 6 min 54 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``aebbe38`` (route24p's
       records), 15 cores, beside the release bars of both levels
     - 7 min 39 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``a496f08`` (revision
       B's bench and trace match, and the lane proof), 15 cores, beside route24q's
       global placement at eight threads
     - 14 min 0 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``8b33997`` (route24s's
       revision A records), 15 cores, beside route24s's revision A release bars
       and the hand-off of revision B
     - 15 min 45 s
     - exit 0
   * - ``.ci/run`` with an empty ``HOME`` in a clean clone of ``2029521`` (release
       1.2), 15 cores, with no other run
     - 13 min 17 s
     - exit 0

In the parallel run ``ci-function`` took about 5.5 minutes and the flow chain
(synthesis, global placement in 196 s, early sign-off) set the total until the
lane proof joined CI. From ``a496f08`` the total is set by synthesis (182 s) and
the lane proof after it, which proves the 24 lanes one after another in about ten
minutes. The timing-driven
placement is no longer run by CI, so a fault that shows only with
``ULRX_GPL_TIMING=1`` is found by ``make place``.

Revision B's steps were tried on a scratch clone of ``a496f08`` in which one
comment line of ``rtl/ulrx_regs.sv`` that ``eco/revb.patch`` holds as context was
reworded. ``make ci-function-revb ci-trace-revb`` then failed with exit 2, since
``flow/revb_rtl.sh`` refuses the patch (``Hunk #1 FAILED at 75``). At ``81ef266``
``make -n ci`` names no revision B target, so CI would have passed that change.
