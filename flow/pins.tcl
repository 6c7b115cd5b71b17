source flow/libs.tcl
read_db build/ulrx/2_2_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# PIN ORDER
# Expand the committed order file into one list of port names for each edge.
set order {west {} east {} north {} south {}}
set file [open flow/pin_order.cfg]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set edge [lindex $line 0]
  foreach item [lrange $line 1 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend order $edge "$bus\[$bit\]"
      }
    } else {
      dict lappend order $edge $item
    }
  }
}
close $file

# Every signal port is listed once, and every listed name is a port.
set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    utl::error FLW 10 "port [$bterm getName] is missing from flow/pin_order.cfg"
  }
}
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 11 "flow/pin_order.cfg names $name, which is no port"
  }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  utl::error FLW 12 "flow/pin_order.cfg lists a port twice"
}

# WEST AND EAST EDGES
# Pins on met3 tracks, 20 tracks apart where the edge allows. On the west edge clk
# is at the middle, the ports before it run south from there and the rest north.
set track 0.68
set middle [expr {round(($die_height / 2 - 0.34) / $track) * $track + 0.34}]
proc place_side {names edge x y step layer size} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    if {$edge eq "vertical"} {
      set y [expr {$y + $step}]
    } else {
      set x [expr {$x + $step}]
    }
  }
}
set west [dict get $order west]
set clock_index [lsearch -exact $west clk]
set below [lrange $west 0 [expr {$clock_index - 1}]]
set above [lrange $west [expr {$clock_index + 1}] end]
set pitch [expr {20 * $track}]
set room [expr {($middle - 200.0) / [llength $below]}]
if {$room < $pitch} {
  set pitch [expr {floor($room / $track) * $track}]
}
place_side $below vertical 0 [expr {$middle - $pitch * [llength $below]}] $pitch met3 {1.0 0.3}
place_side clk vertical 0 $middle $pitch met3 {1.0 0.3}
place_side $above vertical 0 [expr {$middle + $pitch}] $pitch met3 {1.0 0.3}

set east [dict get $order east]
set start [expr {$middle - $pitch * ([llength $east] / 2)}]
place_side $east vertical $die_width $start $pitch met3 {1.0 0.3}

# NORTH AND SOUTH EDGES
# The downlink bus enters and leaves inside the channel between the macro columns,
# on every second met2 track.
set window_edge 0
set residual_edge $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  set box [$inst getBBox]
  if {[string match *u_win* [$inst getName]]} {
    set window_edge [expr {max($window_edge, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set residual_edge [expr {min($residual_edge, [ord::dbu_to_microns [$box xMin]])}]
  }
}
set channel_middle [expr {($window_edge + $residual_edge) / 2}]
set pitch 0.92
foreach edge {north south} y [list $die_height 0] {
  set names [dict get $order $edge]
  set start [expr {round(($channel_middle - $pitch * [llength $names] / 2 - 0.23) / 0.46) * 0.46 + 0.23}]
  place_side $names horizontal $start $y $pitch met2 {0.28 1.0}
}

write_db build/ulrx/2_3_pins.odb
