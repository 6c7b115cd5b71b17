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

A second run on the same database took the fill out first (``remove_fillers``), so
the antenna diodes found sites, and set the global router's layers before its
incremental start. Detailed routing again ended at 529 violations, spread over the
die (mostly met1 spacing and met3 shorts between nets, 68 of them against VDD or
VSS), and the antenna round that followed started from 832 and did not finish.

So revision B has no routed layout, no GDS and no sign-off run. The disturbance goal
in ``signoff/ulrx_revb.toml`` is now 1% of route24e's 102,490 cells (taps, fill and
decap left out), 1,024 cells. The cause of the router's violations was later found on a small block: the router
holds the clock roots' non-default rule against its own first route once the
database is read back (``electrical.rst``, "The router on its own routed database").
The ECO now takes that rule off before its detailed route.
