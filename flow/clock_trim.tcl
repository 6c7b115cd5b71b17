# CLOCK LEAVES TRIMMED ON THE GLOBAL ROUTE
# A stage of its own between the tree's repair and the global route stage, which
# reads its database. The tree step balances the leaves on the placement
# estimate, and the global route moves them apart again: on trial t9a2's global
# route the register skew read 0.604 ns at ss and the SRAM clock pins up to
# +0.413 ns from the register mean, where the tree step's own estimate had them
# within 0.09 ns. Leaves can be made later, but only those behind a balancing
# delay cell can be made earlier, so the target is the 95th percentile of the
# leaves' mean arrivals of clk at ss (on the global route's parasitics, midway
# between early and late). Each leaf, and each SRAM clock pin, more than 0.08 ns
# from it has the balancing delay cell ahead of its buffer resized along the tree
# step's ladder to the delay that takes it nearest the target, where that gains
# 0.05 ns; one more than 0.15 ns early without a delay cell gets one, as in the
# tree step. A late one without a delay cell keeps its timing. Three rounds, each
# on the routes of the one before.
#
# The cells are legalised and their nets routed again here, before the detailed
# route, which an ECO on the routed database could not afford: there a trim to
# the mean stopped the incremental route at 2,571 violations (trial t9c,
# runs/clock_tree.rst). In the global route stage's own session the trim's edits
# left the estimator's parasitics invalid, and repair_design stopped on them
# (EST-0104, trial t9g), so this session routes the tree's database globally as
# that stage does, trims, and writes the database without its routes.
source flow/corners.tcl
read_db build/ulrx/4_cts.odb
set ::clock_tree_built 1
foreach file {constraints/ulrx_flow.sdc constraints/ulrx_common.sdc} {
  read_sdc $file
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# The global route stage's layers and adjustments (flow/global_route.tcl).
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1-met4 0.2
file mkdir build/ulrx/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file build/ulrx/reports/congestion_trim.rpt

set ladder {
  0.90 sky130_fd_sc_hd__clkdlybuf4s50_1
  0.56 sky130_fd_sc_hd__clkdlybuf4s25_1
  0.42 sky130_fd_sc_hd__clkdlybuf4s15_1
  0.25 sky130_fd_sc_hd__clkbuf_1
  0.19 sky130_fd_sc_hd__clkbuf_2
}
set trim_block [ord::get_db_block]

proc trim_slow_arrival {corners} {
  if {![dict exists $corners slow]} {
    utl::error FLW 45 "no clock arrival at the slow corner"
  }
  return [expr {[dict get $corners slow] * 1e9}]
}

# The balancing delay cell that drives a buffer's input, or "".
proc trim_delay_cell {buffer} {
  global ladder
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match clk*_* [$inst getName]] || [lsearch -exact $ladder [[$inst getMaster] getName]] < 0} {
    return ""
  }
  if {[llength [[[$inst findITerm X] getNet] getITerms]] != 2} {
    return ""
  }
  return $inst
}

proc trim_one {buffer deviation what round} {
  global ladder trim_inserted
  set cell [trim_delay_cell $buffer]
  if {$cell eq ""} {
    if {$deviation > -0.15} {
      return left
    }
    set choice ""
    foreach {delay candidate} $ladder {
      if {$delay <= -$deviation + 0.04} {
        set choice $candidate
        break
      }
    }
    if {$choice eq ""} {
      return left
    }
    # Made in the database: insert_buffer stops on the global route's
    # parasitics here (EST-0104).
    set block [ord::get_db_block]
    lassign [$buffer getLocation] x y
    set input [$buffer findITerm A]
    set feeder [$input getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $choice] clktrim_$trim_inserted]
    set net [odb::dbNet_create $block clktrim_net_$trim_inserted]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$cell findITerm A] connect $feeder
    [$cell findITerm X] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    utl::report [format "trim %d: %s %+.3f ns, %s inserted ahead of %s" $round $what $deviation $choice \
      [$buffer getName]]
    incr trim_inserted
    return inserted
  }
  set master [[$cell getMaster] getName]
  set current [lindex $ladder [expr {[lsearch -exact $ladder $master] - 1}]]
  set best $master
  set best_residual $deviation
  foreach {delay candidate} $ladder {
    set residual [expr {$deviation - $current + $delay}]
    if {abs($residual) < abs($best_residual)} {
      set best $candidate
      set best_residual $residual
    }
  }
  if {$best eq $master || abs($deviation) - abs($best_residual) < 0.05} {
    return left
  }
  replace_cell [get_cells [$cell getName]] $best
  utl::report [format "trim %d: %s %+.3f ns, %s %s -> %s" $round $what $deviation [$cell getName] $master $best]
  return resized
}

# Register arrivals of clk at ss: the range, the mean and the mean of each leaf.
proc trim_arrivals {} {
  set by_leaf {}
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set time [trim_slow_arrival $corners]
    lappend times $time
    dict lappend by_leaf [[[sta::sta_to_db_pin $pin] getNet] getName] $time
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set leaf_means [lsort -real [lmap {name values} $by_leaf {expr {[tcl::mathop::+ {*}$values] / double([llength $values])}}]]
  set target [lindex $leaf_means [expr {int(0.95 * ([llength $leaf_means] - 1))}]]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $by_leaf $target]
}

proc trim_sram_offsets {reference} {
  global trim_block
  set found {}
  foreach inst [$trim_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk0 clk1} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/$name"]
      set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $at clk]} continue
      lappend found $iterm [expr {[trim_slow_arrival [dict get $at clk]] - $reference}]
    }
  }
  return $found
}

set trim_inserted 0
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  lassign [trim_arrivals] low high mean by_leaf target
  set worst_sram [tcl::mathfunc::max {*}[lmap {iterm offset} [trim_sram_offsets $mean] {expr {abs($offset)}}]]
  utl::report [format "Clock trim %d: registers of clk at ss %.3f to %.3f ns, skew %.3f, mean %.3f, target %.3f; SRAM pins up to %.3f ns from the mean" \
    $round $low $high [expr {$high - $low}] $mean $target $worst_sram]
  set offsets [trim_sram_offsets $target]
  set counts {resized 0 inserted 0 left 0}
  dict for {name times} $by_leaf {
    set deviation [expr {[tcl::mathop::+ {*}$times] / double([llength $times]) - $target}]
    if {abs($deviation) <= 0.08} continue
    set driver [[$trim_block findNet $name] getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$buffer getMaster] getName]]} continue
    dict incr counts [trim_one $buffer $deviation "leaf $name" $round]
  }
  foreach {iterm offset} $offsets {
    if {abs($offset) <= 0.08} continue
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match sram_clock_repeater_* [$buffer getName]]} {
      set buffer [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    }
    dict incr counts [trim_one $buffer $offset "SRAM pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $round]
  }
  utl::report "Clock trim $round: [dict get $counts resized] delay cells resized, [dict get $counts inserted] inserted,\
 [dict get $counts left] leaves and pins left"
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  global_route -end_incremental -congestion_report_file build/ulrx/reports/congestion_trim$round.rpt
}
global_connect
check_placement -verbose
estimate_parasitics -global_routing
lassign [trim_arrivals] low high mean by_leaf target
set worst_sram [tcl::mathfunc::max {*}[lmap {iterm offset} [trim_sram_offsets $mean] {expr {abs($offset)}}]]
utl::report [format "After the clock trim: registers of clk at ss %.3f to %.3f ns, skew %.3f, mean %.3f; SRAM pins up to %.3f ns from the mean" \
  $low $high [expr {$high - $low}] $mean $worst_sram]

write_db build/ulrx/4_3_trim.odb
