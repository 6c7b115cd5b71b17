source flow/corners.tcl
read_db build/ulrx/4_1_tree.odb
set ::clock_tree_built 1
foreach file {constraints/ulrx_flow.sdc constraints/ulrx_common.sdc} {
  read_sdc $file
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_corners

# SETUP, THEN HOLD AT EVERY CORNER
# The margins stand for the step from placement estimates to extracted wires.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners
report_tns -digits 3

write_db build/ulrx/4_cts.odb
