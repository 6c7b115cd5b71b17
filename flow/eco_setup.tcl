source flow/corners.tcl

# SESSION START
# The ECO (flow/eco_route.tcl) and the slew repair after the antenna rounds
# (flow/eco_slew.tcl) start here. Each reads a routed database (ULRX_ECO_IN) and
# that database's extraction at each corner (files that start with ULRX_ECO_SPEF),
# and writes its routed result (ULRX_ECO_OUT) for the antenna rounds; ULRX_ECO_ROUND
# names its reports. A repair buffer's new nets have no extracted wires in the
# session that adds it; the slew repair after the antenna rounds reads them.
set round $::env(ULRX_ECO_ROUND)
set eco_out $::env(ULRX_ECO_OUT)
read_db $::env(ULRX_ECO_IN)
set ::clock_tree_built 1
foreach file {constraints/ulrx_flow.sdc constraints/ulrx_common.sdc} {
  read_sdc $file
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir build/ulrx/reports

# EXTRACTED PARASITICS
# The routed wires replace the global-route estimates, which missed the detours
# and the antenna diodes that came after the last repair. Each corner has its own
# extraction, with the kit's rules of that corner and its via resistances
# (flow/extract.tcl, one session each: extraction here left non-orthogonal wires
# on 89 nets, which stopped the detailed router).
foreach {corner rc} {slow max typical nom fast min} {
  read_spef -corner $corner $::env(ULRX_ECO_SPEF)$rc.spef
}
utl::report "Before the ECO"
report_corners
report_check_types -max_slew -max_capacitance -violators > build/ulrx/reports/eco${round}_electrical_before.rpt

# MISSES BEFORE THE ECO
# Route24g read +0.113 ns of setup at ss here with the platform's single rule file
# and no via resistance, where sign-off read -0.218 ns; with the corner rules and
# the kit's via resistances this session reads sign-off's -0.218 ns and 620 slew
# pins. The stage goes on whatever it reads: a database without an edit or a clock
# net to route again is written unchanged further down.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
utl::report [format "Misses before the ECO: %d slew, %d capacitance, setup WNS %.3f ns, hold WNS %.3f ns" \
  $slew_misses $cap_misses [expr {$setup_wns * 1e9}] [expr {$hold_wns * 1e9}]]

# Helpers: the timing pin of a database pin, and the middle of a pin's shapes.
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc is_diode {iterm} {
  return [string match sky130_fd_sc_hd__diode* [[[$iterm getInst] getMaster] getName]]
}
# The loads of a net whose slew at the slowest corner is over a limit, as database
# pins, with the net's driver and its worst load slew.
proc slow_loads {net limit} {
  set driver ""
  set far {}
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![$iterm isInputSignal] || [is_diode $iterm]} continue
    set pin [sta_pin $iterm]
    if {[llength $pin] != 1} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $limit} {
      lappend far $iterm
    }
  }
  return [list $driver $far $worst]
}
# A repeater halfway between a net's driver and the middle of the given loads.
# Wire delay and slew grow with the square of length, so halving the longest
# run quarters the wire's part of both.
proc insert_repeater {driver loads cell name} {
  lassign [pin_xy $driver] dx dy
  set sx 0
  set sy 0
  set pins {}
  foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins [sta_pin $iterm]
  }
  set n [llength $loads]
  set x [ord::dbu_to_microns [expr {($dx + $sx / $n) / 2}]]
  set y [ord::dbu_to_microns [expr {($dy + $sy / $n) / 2}]]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name -net_name ${name}_net
  return [list $x $y]
}

# WEAK DRIVERS
# The antenna rounds after each routing session route nets again and can double a
# net's wire. Both slew misses that they left were nets from a u_dl_pipe/dl_out
# flop into an output port's buffer at the die's south edge, whose nets crowd the
# channel's mouth: on route24i-a a round took net17627 (an sdfxtp_1) from 27 to
# 64 fF and to 1.029 ns at ss, and on trial t8b the rounds after the slew repair
# took net17682 (an sdfxtp_2, under 0.60 ns before) to 0.771 ns. The slew repair
# after the antenna rounds (flow/eco_slew.tcl) gives the driver of each data net
# over 0.70 ns at ss the largest drive of its cell. Clock nets are left to the
# tree's own repairs.
#
# Resizing before the antenna rounds was tried on route24j's routed database and
# dropped. Every driver of a net into an output port's buffer and of a data net
# over 0.60 ns at ss, 242 drivers with every other cell held in place (f97618b),
# legalised 197 cells up to 65 um away (median 22 um), and the ECO's incremental
# route stopped at 2,523 violations that 60 iterations did not reduce. Resized
# only where the larger cell fits in place (7830743), 90 drivers, the route stopped
# at 2,193, 1,319 of them within 200 um of the macro channel's south end, where
# the dl_out flops and the port buffers sit: the resized flops' nets do not fit
# there. A driver is therefore resized only where its larger cell fits in its row
# in place, and a driver without room keeps its cell; a buf_16 repeater then
# serves.
proc row_index {} {
  global block row_cells
  set row_cells {}
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
# Resizes in place when the larger cell fits to the right of the cell's origin, or
# to the left of its right edge; returns 0 and changes nothing otherwise.
proc resize_in_place {inst master} {
  global row_cells
  set box [$inst getBBox]
  set y [$box yMin]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set core [[ord::get_db_block] getCoreArea]
  set right_free [expr {[$box xMin] + $width <= [$core xMax]}]
  set left_free [expr {[$box xMax] - $width >= [$core xMin]}]
  foreach entry [dict get $row_cells $y] {
    lassign $entry left right other
    if {$other eq $inst} continue
    if {$left < [$box xMin] + $width && $right > [$box xMin]} {
      set right_free 0
    }
    if {$left < [$box xMax] && $right > [$box xMax] - $width} {
      set left_free 0
    }
  }
  if {!$right_free && !$left_free} {
    return 0
  }
  set x [expr {$right_free ? [$box xMin] : [$box xMax] - $width}]
  replace_cell [get_cells [$inst getName]] $master
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $old_y
  set entries {}
  foreach entry [dict get $row_cells $y] {
    if {[lindex $entry 2] ne $inst} {
      lappend entries $entry
    }
  }
  lappend entries [list $x [expr {$x + $width}] $inst]
  dict set row_cells $y $entries
  return 1
}
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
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
proc strengthen_drivers {limit} {
  global block
  set resized 0
  set no_room 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    lassign [slow_loads $net $limit] driver far worst
    if {$driver eq "" || [llength $far] == 0} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set larger [largest_drive $master]
    if {$larger eq $master} continue
    if {![resize_in_place $inst $larger]} {
      incr no_room
      continue
    }
    lassign [slow_loads $net $limit] driver far after
    utl::report [format "%s: %s %s -> %s, worst load %.3f -> %.3f ns at ss" [$net getName] [$inst getName] \
      $master $larger $worst $after]
    incr resized
  }
  utl::report "$resized drivers of data nets over $limit ns at ss resized, $no_room without room left as they are"
  return $resized
}

# SETUP BY SIZING IN PLACE
# The ECO's setup repair reads extracted wires, but the buffers and clones that it
# adds drive new nets that it cannot time (EST-0027), and the antenna rounds after
# it hang diodes on the nets that it rerouted. On route24j the ECO read -0.292 ns
# at ss before its repair and +0.113 ns after it, and the antenna rounds ended at
# -1.084 ns; sign-off read -0.751 ns on u_peak_unit/first_free[6] to
# u_peak_table/amp_q_q[292], through a chain of eight clkbuf_2 repeaters of the
# global route stage. Sizing alone keeps every net's extracted wire, so its
# figures hold after the route. The repair here may only size cells up, and a
# larger cell is kept only where it fits in its row in place (resize_in_place);
# any other keeps its cell and is held for the next of up to four passes, so that
# the repair looks for another cell on the path. On route24j's antenna rounds'
# result (trial t9b) one pass took setup at ss from -1.084 ns to +0.121 ns with
# 12 cells sized, and to -0.149 ns with the 8 of them that fit in place.
proc size_for_setup {margin} {
  global block
  set kept 0
  set held {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set old {}
    foreach inst [$block getInsts] {
      dict set old [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -skip_size_down
    set sized {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $old $name]} {
        utl::error FLW 44 "setup sizing added $name"
      }
      set master [[$inst getMaster] getName]
      if {$master ne [dict get $old $name]} {
        lappend sized $inst $master
        replace_cell [get_cells $name] [dict get $old $name]
      }
    }
    set pass_kept 0
    set no_room 0
    foreach {inst master} $sized {
      if {[resize_in_place $inst $master]} {
        incr pass_kept
      } else {
        # A cell without room is held, so that the next pass finds another.
        set_dont_touch [get_cells [$inst getName]]
        lappend held [$inst getName]
        incr no_room
      }
    }
    incr kept $pass_kept
    utl::report [format "Setup sizing pass %d: %d cells sized up in place, %d without room; setup WNS %.3f ns" \
      $pass $pass_kept $no_room [expr {[sta::worst_slack_cmd max] * 1e9}]]
    if {$no_room == 0 || [sta::worst_slack_cmd max] * 1e9 >= $margin} break
  }
  foreach name $held {
    unset_dont_touch [get_cells $name]
  }
  return $kept
}

# Pins and places of every net before the repairs, to find the nets to reroute.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The global router's layers and adjustments are set before its incremental start,
# or the new nets are routed on its defaults. Signals keep met1 to met4 as at the
# global route stage; a clock net that is routed again here takes met3 and met4
# (see CLOCK NETS ON THE UPPER LAYERS below).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -start_incremental
