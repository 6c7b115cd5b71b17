# CLOCK SPLIT AFTER THE SLEW PASSES
# This session reads the second slew pass's routed result with its extraction at
# each corner (flow/eco_setup.tcl) and moves the early end of the clk registers
# where the trim cannot: a branch whose early registers share a cell with a late
# delay-cell branch (flow/clock_split.tcl). Setup at ss is then repaired by sizing
# cells up in place, with the slew passes' margin of 0.10 ns, and hold where the
# split changed the tree, since registers that it makes later capture later. The
# resized cells are placed and their nets routed as in the ECO
# (flow/eco_finish.tcl); the antenna session runs on the result.
source flow/eco_setup.tcl
set clock_reroute {}
set diodes_removed 0

row_index
source flow/clock_trim.tcl
source flow/clock_split.tcl
if {[split_early_end]} {
  size_for_setup 0.10
  repair_timing -hold -hold_margin 0.0
}
report_corners
report_check_types -max_slew -max_capacitance -violators > build/ulrx/reports/eco${round}_after.rpt

source flow/eco_finish.tcl
