Route24q: the own checks on the corner extraction
=================================================

Route24q is one ``make signoff SIGNOFF_ARGS=--record`` at eight threads in a clean
clone of ``b12c506`` with an empty build folder, started at 20:20 UTC. Its layout
flow is route24p's. The commit changes the final stage and the checks that read
it: the final stage no longer extracts with the platform's single rule file, the
three corner extractions of ``flow/extract.tcl`` (``6_final_max.spef``,
``6_final_nom.spef``, ``6_final_min.spef``) are made from the final database, and
the clock-tree and SRAM pin-slew checks read them, ss on max, tt on nom and ff on
min. The clock trim's comment changed with it, and revision B's ECO no longer
extracts for its log after writing its views.

The lane proof (``make check-lane-rtl``) came after ``b12c506``, so ``make
signoff``'s own checks in this run do not include it. It is run by hand on this
run's netlists of both revisions, as recorded below.

Progress
--------

The run had reached global placement when this record was written.
