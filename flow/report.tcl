# One mode a session, at the slow corner alone, as sign-off times it.
set mode $::env(ULRX_MODE)
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
set_thread_count $::env(NUM_CORES)
read_db build/ulrx/3_place.odb
foreach file [list constraints/ulrx_$mode.sdc constraints/ulrx_common.sdc] {
  read_sdc $file
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir build/ulrx/reports
set out build/ulrx/reports/place_$mode.txt
set report [open $out w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}
set block [ord::get_db_block]

# TIMING AT SS_100C_1V60
line "MODE $mode, ss_100C_1v60, placement parasitics"
foreach side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  line [format "%s WNS %.3f ns, TNS %.3f ns" $check $worst $total]
}
close $report
check_setup -verbose >> $out
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew input_pins} -format end >> $out
foreach group {clk apb_pclk} {
  report_checks -path_delay max -path_group $group -group_path_count 3 -fields {fanout cap slew input_pins} \
    -digits 3 >> $out
}
set report [open $out a]

# WORST PATHS: LOGIC DEPTH OR DISTANCE
# For each path: cells on it, the wire length that it runs between its cells
# (centre to centre), and the share of its delay in repair buffers.
proc centre {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
line [format "%-8s %6s %8s %8s  %s" slack cells "run um" buffers "start -> end"]
foreach group {clk apb_pclk} {
  foreach path_end [find_timing_paths -path_group $group -group_path_count 10 -sort_by_slack] {
    set points [get_property $path_end points]
    set cells 0
    set length 0.0
    set buffer_delay 0.0
    set previous_arrival 0.0
    lassign [centre [get_property [lindex $points 0] pin]] x y
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output"} {
        incr cells
        if {[regexp {(^|/)(place|wire|load_slew|fanout|split|rebuffer|max_cap|max_length)[0-9]+/} [get_full_name $pin]]} {
          set buffer_delay [expr {$buffer_delay + $arrival - $previous_arrival}]
        }
      } else {
        lassign [centre $pin] next_x next_y
        set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
        set x $next_x
        set y $next_y
      }
      set previous_arrival $arrival
    }
    set share [expr {100.0 * $buffer_delay / max($previous_arrival, 1e-3)}]
    line [format "%8.3f %6d %8.0f %7.0f%%  %s -> %s" [get_property $path_end slack] $cells $length $share \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# SRAM PIN SLEW
set worst 0.0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] \
               -filter "direction == input"] {
  if {![regexp {/(addr0|addr1|wmask0)\[} [get_full_name $pin]]} continue
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
line [format "worst slew at SRAM address and mask pins %.3f ns" $worst]

if {$mode eq "func"} {
  # UTILIZATION
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  line [format "cells %d (taps included), cell area %.0f um2, macros %.0f um2, core %.0f um2" \
          $cells $cell_area $macro_area $core_area]
  line [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  # GLOBAL ROUTE ESTIMATE
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -allow_congestion -verbose -congestion_report_file build/ulrx/reports/congestion.rpt
}
close $report
