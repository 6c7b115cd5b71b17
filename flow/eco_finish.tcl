# A database that needs no repair is written as it stands, without a new route.
set edits 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr edits
  }
}
utl::report "$edits cells added or resized"
if {$edits == 0 && $diodes_removed == 0 && [llength $clock_reroute] == 0} {
  write_db $eco_out
  utl::report "No repair needed: the routed database is kept as it is"
  exit
}

# PLACEMENT
# Cells placed before the ECO stay where they are. New and resized cells are
# legalised around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# INCREMENTAL ROUTE
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net] &&
      [lsearch -exact $clock_reroute $net] < 0} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::report "$rerouted nets to reroute"

# Cells by row, for clearing the wires around a pin that finds no access point.
set in_row {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} continue
  set box [$inst getBBox]
  dict lappend in_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_height [ord::microns_to_dbu 2.72]
global_route -end_incremental -congestion_report_file build/ulrx/reports/congestion_eco$round.rpt

# DETAILED ROUTE
# A pin that still finds no access point stops the router at the start (DRT-1231).
# The wires of the cells around that pin are then removed as well, and the router
# starts again, up to eight times. On route24e, with the root nets' non-default
# rule still on, the incremental route did not converge (7,632 violations after 17
# iterations with 4,100 nets cleared, 10,933 after three with 920); the rule is now
# taken off first (below), and the router runs its usual passes. What it leaves is
# reported by sign-off's routing group.
proc clear_around {inst} {
  global in_row row_height
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu 3.0]
  set cleared 0
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $in_row $y]} continue
    foreach entry [dict get $in_row $y] {
      lassign $entry left right other
      if {$right < [$box xMin] - $margin || $left > [$box xMax] + $margin} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  return $cleared
}

# NON-DEFAULT RULES
# The tree builder gives the clock's root nets a non-default rule of double
# spacing. Started again on its own routed database, the detailed router holds
# that rule against the wires that its first route laid beside those nets, and
# reports them as spacing violations that it cannot repair. On the flow scripts'
# small gcd block in sky130hd, a detailed route of the unchanged routed database
# found 7 violations, each beside clk or clknet_0_clk, and none once the rule was
# taken off those two nets. The root nets keep their wires; the rule is taken off
# before the incremental route, so that a new wire may pass a root net at the
# default spacing, which the design rules allow.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::report "Non-default rule taken off $ndr_nets nets"

for {set attempt 0} {$attempt < 8} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc build/ulrx/reports/eco${round}_route_drc.rpt \
      -drc_report_iter_step 2 \
      -save_guide_updates \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name pin_name]} {
    utl::error FLW 71 "detailed route failed: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 72 "detailed route failed at $inst_name/$pin_name, an instance not found"
  }
  utl::report "No access point at $inst_name/$pin_name: [clear_around $inst] more nets to reroute"
}
if {$failed} {
  utl::error FLW 73 "detailed route failed after $attempt attempts"
}

# STUCK ROUTES
# Where the route ends with violations, the nets named in them are routed again
# from fresh global routes in a session of their own (flow/eco_reroute.tcl, the
# next stage): in this session three such retries left route24k's 620 violations
# exactly as they were, where the session of its own took them to 0.

# The antenna rounds run in a session of their own (flow/eco_antenna.tcl): in this
# one, after the diodes above were removed, repair_antennas stopped with a
# segmentation fault while placing a diode (route24g, after the route had ended
# with no violation).
write_db $eco_out
