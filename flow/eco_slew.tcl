# SLEW AFTER THE ANTENNA ROUNDS
# Each antenna round routes its nets again, and a detour can take a net that the
# ECO left under the slew limit over it: on route24i-a, a sixth antenna round took
# net17627 (u_dl_pipe/dl_out[31], an sdfxtp_1 driving the output buffer of a south
# edge pin and a scan input) from 27 to 64 fF and from under 0.55 to 1.029 ns at
# ss. This session reads the antenna rounds' result with its extraction at each
# corner (flow/eco_setup.tcl). Each net with a load over 0.70 ns at ss, 0.05 ns
# under sign-off's limit, gets the largest drive of its driver's cell; where the
# driver is already the largest, or the net is still over 0.70 ns with it, a buf_16
# goes halfway between the driver and the loads over the limit. Clock nets are
# left out and listed: a buffer there would move the arrival of every register
# behind it, and the ECO has already routed clock nets over 0.70 ns again on met3
# and met4, which the antenna rounds keep (on route24i-a, clknet_6_32_0_clk_regs
# read 0.704 ns at ss here). Nothing else is repaired here. The new and resized cells are placed and their nets routed as in
# the ECO (flow/eco_finish.tcl), and the antenna session runs again on the result.
source flow/eco_setup.tcl
set clock_reroute {}
set diodes_removed 0

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# The largest drive of a cell, or the cell itself where it has no larger one.
proc largest_drive {master} {
  if {![regexp {^(sky130_fd_sc_hd__.+_)([0-9]+)$} $master -> base size]} {
    return $master
  }
  foreach candidate {16 12 8 6 4 3 2} {
    if {$candidate <= $size} break
    set name $base$candidate
    if {[[ord::get_db] findMaster $name] ne "NULL" && ![dont_use $name]} {
      return $name
    }
  }
  return $master
}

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
set resized 0
set repeaters 0
foreach net $over {
  lassign [slow_loads $net $limit] driver far worst
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set larger [largest_drive $master]
  if {$larger ne $master} {
    replace_cell [get_cells [$inst getName]] $larger
    incr resized
    lassign [slow_loads $net $limit] driver far after
    utl::report [format "%s: %s %s -> %s, worst load %.3f -> %.3f ns at ss" [$net getName] [$inst getName] \
      $master $larger $worst $after]
    if {[llength $far] == 0} continue
  }
  set name slew_repeater_$repeaters
  lassign [insert_repeater $driver $far sky130_fd_sc_hd__buf_16 $name] x y
  utl::report [format "%s: %d loads up to %.3f ns at ss now behind %s at (%.0f, %.0f) um" [$net getName] \
    [llength $far] $worst $name $x $y]
  incr repeaters
}
utl::report "$resized drivers resized, $repeaters repeaters added"
report_check_types -max_slew -max_capacitance -violators > build/ulrx/reports/eco${round}_slew_after.rpt

source flow/eco_finish.tcl
