Revision B on route24e
======================

Revision B was taken as an ECO (``flow/eco_revb.tcl``) on a copy of route24e's
final database without the ECO stage, since revision A is not signed off. Two
fixes came first: the conb_1 padding, which failed against revision A's fill in the
placement check (DPL-0033, 33 cells), is no longer set, and detailed routing retries
when a pin finds no access point (DRT-1231), as the ECO stage of revision A does.

The run of the ECO on route24e:

* The patch took its gates and flops from the spare cells, and 39 nets were
  rerouted.
* Detailed routing stopped on the pin that stopped revision A's ECO stage
  (``u_peak_table/mags[416]$_DFFE_PN0P_/RESET_B``); after clearing 41 more nets it
  ran all 64 iterations and ended with 529 violations (2,477 after the first).
* The antenna repair that follows could not place four diodes (DPL-0036,
  ``ANTENNA_9495`` to ``ANTENNA_9499``), because revision A's fill leaves no free
  site beside them, and the run stopped there.

So revision B has no routed layout, no GDS and no sign-off run. The disturbance goal
in ``signoff/ulrx_revb.toml`` is now 1% of route24e's 102,490 cells (taps, fill and
decap left out), 1,024 cells. Next steps: remove fill around the cells that the ECO
and the antenna repair place, and find why the incremental router leaves hundreds of
violations on a database that routed clean.
