Run table
=========

Placement runs time ``func`` and ``scan`` at ss_100C_1v60 with ideal clocks,
placement parasitics, 5% OCV, 10% on the SRAM and the locked uncertainty. They rest
on the SRAM's typical-only view, so every figure here is an estimate until sign-off's
extracted run. No run has reached clock tree synthesis, routing or DRC yet.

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

Records:

* ``trial_synthesis.rst``: cell counts at 16 and 24 lanes and the choice of LANES.
* ``placement.rst``: the floorplan, the placed figures and the worst paths.
* ``stall_path.rst``: slack of the stall path before and after the restructuring.
* ``reports/``: short excerpts of the tools' reports that these records quote.
