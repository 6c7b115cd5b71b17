# CLOCK TRIM AND SLEW AFTER THE ANTENNA ROUNDS
# Each antenna round routes its nets again, and a detour can take a net that the
# ECO left under the slew limit over it (WEAK DRIVERS in flow/eco_setup.tcl). This
# session reads the antenna rounds' result with its extraction at each corner.
# The driver of each data net with a load over 0.70 ns at ss, 0.05 ns under
# sign-off's limit, takes the largest drive of its cell, and a data net still
# over 0.70 ns gets a buf_16 halfway between its driver and those loads. Only nets
# over 0.70 ns are touched, since each resized cell moves and its nets are routed
# again, which the antenna rounds after this session then see.
# Clock nets over that limit are listed and left: a buffer there would move the
# arrival of every register behind it, and the ECO has already routed clock nets
# over 0.70 ns again on met3 and met4, which the antenna rounds keep (on route24i-a,
# clknet_6_32_0_clk_regs read 0.704 ns at ss here). The clock tree is trimmed first
# (CLOCK TRIM below). Setup at ss is then repaired by sizing cells up in place, with
# a margin of 0.10 ns for the antenna session that follows (SETUP BY SIZING IN
# PLACE in flow/eco_setup.tcl), and hold where the trim changed the tree. Nothing
# else is repaired. The new and resized cells are placed and their nets routed as
# in the ECO (flow/eco_finish.tcl), and the antenna session runs again on the
# result.
source flow/eco_setup.tcl
set clock_reroute {}
set diodes_removed 0

row_index
# CLOCK TRIM
# The tree is trimmed here, on the extraction of the ECO's and the antenna rounds'
# wires, which are the last to move it (flow/clock_trim.tcl). The setup sizing
# below then reads the trimmed tree, and hold is repaired after it, since a trim
# can move a capture register later than its launch.
source flow/clock_trim.tcl
set trimmed [trim_clock_tree]
strengthen_drivers 0.70
size_for_setup 0.10

set limit 0.70
set over {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  lassign [slow_loads $net $limit] driver far worst
  if {$driver eq "" || [llength $far] == 0} continue
  if {[$net getSigType] eq "CLOCK"} {
    utl::report [format "%s: clock net at %.3f ns at ss, left as it is" [$net getName] $worst]
    continue
  }
  lappend over $net
}
utl::report "[llength $over] data nets with a load over $limit ns at ss"
set repeaters 0
foreach net $over {
  lassign [slow_loads $net $limit] driver far worst
  set name slew_repeater_$repeaters
  lassign [insert_repeater $driver $far sky130_fd_sc_hd__buf_16 $name] x y
  utl::report [format "%s: %d loads up to %.3f ns at ss now behind %s at (%.0f, %.0f) um" [$net getName] \
    [llength $far] $worst $name $x $y]
  incr repeaters
}
utl::report "$repeaters repeaters added"
if {$trimmed} {
  repair_timing -hold -hold_margin 0.0
}
report_corners
report_check_types -max_slew -max_capacitance -violators > build/ulrx/reports/eco${round}_slew_after.rpt

source flow/eco_finish.tcl
