source flow/corners.tcl
read_db build/ulrx/5_2_route.odb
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
# and the antenna diodes that came after the last repair. The SPEF comes from a
# session of its own (flow/extract.tcl): extraction here left non-orthogonal wires
# on 89 nets, which stopped the detailed router.
read_spef build/ulrx/5_3_eco_before.spef
utl::report "Before the ECO"
report_corners
report_check_types -max_slew -max_capacitance -violators > build/ulrx/reports/eco_electrical_before.rpt

# WHETHER TO REPAIR
# The detailed router, started again on its own routed database without a change,
# found 299 violations in the first 30% of its first pass and no access point on a
# pin it had routed (DRT-1231, route24e). An incremental route is therefore taken
# only when the extracted database misses a limit: slew or capacitance, or setup
# or hold at any corner. The repairs then keep their margins.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
utl::report [format "Misses before the ECO: %d slew, %d capacitance, setup WNS %.3f ns, hold WNS %.3f ns" \
  $slew_misses $cap_misses [expr {$setup_wns * 1e9}] [expr {$hold_wns * 1e9}]]
if {$slew_misses == 0 && $cap_misses == 0 && $setup_wns >= 0 && $hold_wns >= 0} {
  write_db build/ulrx/5_3_eco.odb
  utl::report "No repair needed: the routed database is kept as it is"
  exit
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
# as at the global route stage, or the new nets are routed on its defaults.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -start_incremental

# USEFUL SKEW AT THE STALL FLOP
# The stall decision's input path (peak unit, decision FIFO and sequencer, about
# 1.5 mm) binds, and the tree clocks the flop about 0.5 ns before the registers
# that launch it. Its output paths keep over 4 ns, so where its input has under
# 0.05 ns at ss a delay cell (about 0.42 ns at ss) on its clock pin moves that
# margin to the input.
set stall_clock [get_pins {u_pass_seq/pass_stall$_DFF_PN0_/CLK}]
set stall_input [get_pins {u_pass_seq/pass_stall$_DFF_PN0_/D}]
if {[llength $stall_clock] != 1 || [llength $stall_input] != 1} {
  utl::error FLW 70 "stall flop pins not found"
}
set stall_slack [get_property $stall_input slack_max]
utl::report "Stall flop input: setup slack $stall_slack ns"
if {$stall_slack < 0.05} {
  set stall_flop [$block findInst {u_pass_seq/pass_stall$_DFF_PN0_}]
  lassign [$stall_flop getLocation] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s15_1 -load_pins $stall_clock -buffer_name stall_clock_delay \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# REPAIR ON EXTRACTED WIRES
# Slew and capacitance first, with the margin that the router's changes ate, then
# setup, then hold at both corners in both modes, since the flow SDC leaves the scan
# enable free.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.03

# A database that needs no repair is written as it stands, without a new route.
set edits 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr edits
  }
}
utl::report "$edits cells added or resized"
if {$edits == 0} {
  write_db build/ulrx/5_3_eco.odb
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
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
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
global_route -end_incremental -congestion_report_file build/ulrx/reports/congestion_eco.rpt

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
      -output_drc build/ulrx/reports/eco_route_drc.rpt \
      -drc_report_iter_step 10 \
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

for {set round 0} {$round < 2} {incr round} {
  if {![check_antennas -report_file build/ulrx/reports/eco_antennas_$round.txt]} break
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
  detailed_route \
    -output_drc build/ulrx/reports/eco_route_drc.rpt \
    -verbose 1
}
check_antennas -report_file build/ulrx/reports/eco_antennas.txt

write_db build/ulrx/5_3_eco.odb

# AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
utl::report "After the ECO"
report_corners
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators > build/ulrx/reports/eco_electrical_after.rpt
