# Trial tree from the floorplan (place24e tree trial 2 in runs/clock_tree.rst); make runs flow/cts.tcl.
source flow/libs.tcl
read_db build/ulrx/3_place.odb
foreach file {constraints/ulrx_flow.sdc constraints/ulrx_common.sdc} {
  read_sdc $file
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set trunk_cell sky130_fd_sc_hd__clkbuf_16

proc microns {dbu} {
  return [ord::dbu_to_microns [expr {round($dbu)}]]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A clock buffer at x, y in um, driven by input and driving a new net of its own
# name.
proc clock_buffer {cell name x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [clock_net $name]
  [$inst findITerm X] connect $output
  return $inst
}

# FLOORPLAN
# The macro columns and the middle channel come from the placed SRAMs.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set column_west 1e12
set column_east 0
set row_edges {}
foreach inst $srams {
  set box [$inst getBBox]
  set column_west [expr {min($column_west, [$box xMin])}]
  set column_east [expr {max($column_east, [$box xMax])}]
  lappend row_edges [list [$box yMin] [$box yMax]]
}
set row_edges [lsort -unique -integer -index 0 $row_edges]
if {[llength $srams] != 8 || [llength $row_edges] != 4} {
  utl::error FLW 40 "expected eight SRAMs in four rows, found [llength $srams] in [llength $row_edges]"
}
set trunk_y [expr {([lindex $row_edges 1 1] + [lindex $row_edges 2 0]) / 2}]
set core [$block getCoreArea]

# SRAM CLOCK PINS
# The tree builder would put the sixteen macro clock pins on a tree of their own,
# ahead of the registers. They come off the net here and join the register tree
# once it stands.
set sram_pins {}
set clock [[$block findBTerm clk] getNet]
foreach inst $srams {
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    $iterm disconnect
    lappend sram_pins $iterm
  }
}

# SINK GROUPS
# East of the macro columns lies the logic that runs every cycle, west of them the
# sample writer and the APB bridge, and between them the channels with the read
# registers and the downlink stages. The lane and regenerator clock gates form a
# group of their own.
set groups {east {} gates {} channels {} west {}}
foreach iterm [$clock getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend groups gates $iterm
  } elseif {$x > $column_east} {
    dict lappend groups east $iterm
  } elseif {$x < $column_west} {
    dict lappend groups west $iterm
  } else {
    dict lappend groups channels $iterm
  }
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# TRUNK
# A clkbuf_16 beside the clk pin, then one every 350 um at most along the middle
# channel to the root of the east region, at the middle of its sinks.
set east_x0 1e12
set east_x1 0
foreach iterm [dict get $groups east] {
  lassign [$iterm getAvgXY] found x y
  set east_x0 [expr {min($east_x0, $x)}]
  set east_x1 [expr {max($east_x1, $x)}]
}
set root_x [expr {($east_x0 + $east_x1) / 2}]
set start_x [expr {[$core xMin] + 2000}]
set stages [expr {int(ceil(($root_x - $start_x) / 350000.0))}]
set step [expr {($root_x - $start_x) / double($stages)}]
set trunk {}
set input $clock
for {set index 0} {$index <= $stages} {incr index} {
  set x [expr {$start_x + $index * $step}]
  set buffer [clock_buffer $trunk_cell clk_trunk_$index [microns $x] [microns $trunk_y] $input]
  set input [[$buffer findITerm X] getNet]
  lappend trunk $buffer
}
foreach iterm [$clock getITerms] {
  if {[$iterm getInst] ne [lindex $trunk 0]} {
    $iterm disconnect
  }
}

# Trunk net whose span covers x
proc trunk_net_at {x} {
  global trunk
  set found [[[lindex $trunk 0] findITerm X] getNet]
  foreach buffer $trunk {
    lassign [$buffer getLocation] buffer_x buffer_y
    if {$buffer_x <= $x} {
      set found [[$buffer findITerm X] getNet]
    }
  }
  return $found
}

# FEEDS
# A branch whose sinks lie west of the root gets its clock over a feed: a chain of
# clkbuf_16 that leaves the trunk at tap_x and runs back west along the middle
# channel to the branch's root buffer. The farther east the tap, the later the
# branch, so the tap balances the branch against the east region by wire length
# alone. The number of stages is set by the longest feed, one every 350 um, so
# that the delay changes smoothly with the tap.
proc build_feed {group tap_x} {
  global trunk_y trunk_cell feeds root_x
  set block [ord::get_db_block]
  set root [$block findInst clk_${group}_root]
  if {[dict exists $feeds $group]} {
    foreach buffer [dict get $feeds $group] {
      set net [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  lassign [$root getLocation] branch_x branch_y
  set length [expr {$tap_x - $branch_x}]
  set stages [expr {max(1, int(ceil(($root_x - $branch_x) / 350000.0)))}]
  set input [trunk_net_at $tap_x]
  set chain {}
  for {set index 0} {$index < $stages} {incr index} {
    set x [expr {$tap_x - $index * $length / double($stages)}]
    set buffer [clock_buffer $trunk_cell clk_${group}_feed_$index [microns $x] [microns $trunk_y] $input]
    set input [[$buffer findITerm X] getNet]
    lappend chain $buffer
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect $input
  dict set feeds $group $chain
  return $chain
}

# BRANCH ROOTS
# The east region hangs on the end of the trunk. The clock gates, the channels and
# the west strip start on a feed from the root, as a first guess.
set feeds {}
set branch_roots {}
foreach group {east gates channels west} {
  set sinks [dict get $groups $group]
  lassign [centre $sinks] x y
  if {$group in {east channels west}} {
    set y $trunk_y
  }
  set input [[[lindex $trunk end] findITerm X] getNet]
  set buffer [clock_buffer $trunk_cell clk_${group}_root [microns $x] [microns $y] $input]
  set net [[$buffer findITerm X] getNet]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  dict set branch_roots $group $buffer
}
set feed_groups {gates channels west}
foreach group $feed_groups {
  build_feed $group $root_x
}

# APB CLOCK ROOT
set bterm [$block findBTerm apb_pclk]
set box [$bterm getBBox]
set apb_root [clock_buffer $trunk_cell apb_pclk_root [microns [expr {[$core xMin] + 2000}]] \
                [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$bterm getNet]]
foreach iterm [[$bterm getNet] getITerms] {
  if {[$iterm getInst] ne $apb_root} {
    set net [[$apb_root findITerm X] getNet]
    $iterm disconnect
    $iterm connect $net
  }
}

# Each register's group, kept by instance name through the tree builder
set sink_group {}
foreach group {east channels west} {
  foreach iterm [dict get $groups $group] {
    dict set sink_group [[$iterm getInst] getName] $group
  }
}
foreach gate [dict get $groups gates] {
  foreach iterm [[[[$gate getInst] findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      dict set sink_group [[$iterm getInst] getName] gates
    }
  }
}

# TREES
# The builder gets only the branch roots' nets and the gated nets, so that it
# leaves the trunk and the feeds alone and builds a tree behind every clock gate.
# It balances no branch against another, which the steps below do. Without dummy
# loads the leaves differ more, and the driver step below evens them out.
set tree_nets [list apb_pclk_root]
foreach group {east gates channels west} {
  lappend tree_nets clk_${group}_root
}
foreach gate [dict get $groups gates] {
  lappend tree_nets [[[[$gate getInst] findITerm GCLK] getNet] getName]
}
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [join $tree_nets] \
  -apply_ndr root_only \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 \
  -dont_use_dummy_load

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc distance {a_x a_y b_x b_y} {
  return [expr {abs($a_x - $b_x) + abs($a_y - $b_y)}]
}

# Mean arrival of the rising edge at each group's register clock pins, midway
# between early and late, in ns
proc group_means {} {
  global sink_group
  set times {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies clk] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $sink_group $name]} {
      set time [expr {[lindex [dict values $corners] 0] * 1e9}]
      dict lappend times [dict get $sink_group $name] $time
      dict lappend times all $time
    }
  }
  set means {}
  dict for {group values} $times {
    dict set means $group [mean $values]
  }
  return $means
}

# Mean arrival at each leaf net's register clock pins, in ns
proc leaf_means {} {
  set times {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend times [$net getName] [expr {[lindex [dict values $corners] 0] * 1e9}]
  }
  set means {}
  dict for {net values} $times {
    dict set means $net [mean $values]
  }
  return $means
}

proc arrival_at {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk]} {
    utl::error FLW 42 "no arrival of clk at $pin_name"
  }
  return [expr {[lindex [dict values [dict get $found clk]] 0] * 1e9}]
}

# Leaf nets below a net, each with its group
proc leaf_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        set registers 1
      }
    }
    if {$registers} {
      lappend found $net
    }
  }
  return $found
}

# FAR REGISTERS
# The tree builder hangs a few registers on upper nets of the tree, some of them
# 1 mm from their driver, and these arrive up to 0.5 ns early. Each register on an
# upper net or more than 250 um from its driver moves to the nearest leaf of its own
# branch.
set moved 0
foreach group {east channels west} {
  set leaves [leaf_nets [[[dict get $branch_roots $group] findITerm X] getNet]]
  set upper_nets {}
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
        dict set upper_nets [$net getName] 1
      }
    }
  }
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set upper [dict exists $upper_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {[distance $x $y $driver_x $driver_y] <= 250000 && !$upper} continue
      set best ""
      set best_distance 1e18
      foreach leaf $leaves {
        if {[dict exists $upper_nets [$leaf getName]]} continue
        lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
        if {[distance $x $y $leaf_x $leaf_y] < $best_distance} {
          set best $leaf
          set best_distance [distance $x $y $leaf_x $leaf_y]
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
}
utl::report "$moved far registers moved to a nearby leaf"
estimate_parasitics -placement

# BALANCING BY FEED LENGTH
# A branch's arrival is that of the trunk net where its feed starts, which steps up
# at each trunk buffer, plus the feed, which grows with its length at about the
# trunk's rate per micron. Each round measures every branch, and moves its tap to
# the point, in steps of 5 um, that this model puts closest to the east region's
# mean without passing it. What a branch still lacks is made up by its drivers
# below.
proc trunk_arrivals {} {
  global trunk
  set steps {}
  foreach buffer $trunk {
    lassign [$buffer getLocation] x y
    lappend steps $x [arrival_at [$buffer getName]/X]
  }
  return $steps
}

proc arrival_on_trunk {steps x} {
  set found [lindex $steps 1]
  foreach {step_x time} $steps {
    if {$step_x <= $x} {
      set found $time
    }
  }
  return $found
}

proc balance_feeds {reference} {
  global feed_groups taps branch_roots root_x start_x feeds
  for {set round 0} {$round < 4} {incr round} {
    set means [group_means]
    set target [dict get $means $reference]
    set steps [trunk_arrivals]
    set rate [expr {([lindex $steps end] - [lindex $steps 1]) / ($root_x - $start_x)}]
    utl::report [format "round %d: %s %.3f, gates %+.3f, channels %+.3f, west %+.3f ns" $round $reference $target \
      [expr {[dict get $means gates] - $target}] [expr {[dict get $means channels] - $target}] \
      [expr {[dict get $means west] - $target}]]
    if {$round == 3} break
    foreach group $feed_groups {
      set tap [dict get $taps $group]
      set error [expr {[dict get $means $group] - $target}]
      if {abs($error) < 0.01} continue
      lassign [[dict get $branch_roots $group] getLocation] branch_x branch_y
      set want [expr {[arrival_on_trunk $steps $tap] + $rate * $tap - $error}]
      set best [expr {$branch_x + 1000}]
      set best_miss 1e18
      for {set x [expr {$branch_x + 1000}]} {$x <= $root_x} {incr x 5000} {
        set miss [expr {$want - [arrival_on_trunk $steps $x] - $rate * $x}]
        if {$miss >= 0 && $miss < $best_miss} {
          set best $x
          set best_miss $miss
        }
      }
      dict set taps $group $best
      build_feed $group $best
    }
    estimate_parasitics -placement
  }
  foreach group $feed_groups {
    utl::report [format "%s feed leaves the trunk at x %.1f um, %d stages" $group \
      [microns [dict get $taps $group]] [llength [dict get $feeds $group]]]
  }
}

set taps {}
foreach group $feed_groups {
  dict set taps $group $root_x
}
balance_feeds east

# DRIVERS
# The tree builder balances each branch by its own delay model, and lanes behind
# their clock gates still differ by up to 0.5 ns. A cell below the branch roots
# whose latest register still arrives more than 50 ps ahead of the target takes the
# next smaller size, from the top of each branch down, so that an early subtree is
# delayed once at its root. The target is the 90th percentile of the register
# arrivals, since a late leaf cannot be made faster than its clkbuf_16.
set smaller {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2
  sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Latest register arrival below a net, kept for each driving cell
proc latest_below {net times} {
  upvar latest latest
  set found -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $times $name]} {
      set found [expr {max($found, [dict get $times $name])}]
    } elseif {[regexp {__(clkbuf|sdlclkp)_} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
      set time [latest_below [output_net $inst] $times]
      dict set latest $name $time
      set found [expr {max($found, $time)}]
    }
  }
  return $found
}

set target ""
for {set round 0} {$round < 4} {incr round} {
  set times {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies clk] {
    dict set times [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[lindex [dict values $corners] 0] * 1e9}]
  }
  if {$target eq ""} {
    set sorted [lsort -real [dict values $times]]
    set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
  }
  set latest {}
  set pending {}
  dict for {group root} $branch_roots {
    latest_below [output_net $root] $times
    foreach iterm [[output_net $root] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $latest [[$iterm getInst] getName]]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  set changed 0
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set cell [[$inst getMaster] getName]
    if {[dict get $latest [$inst getName]] < $target - 0.05 && [dict exists $smaller $cell]} {
      replace_cell [$inst getName] [dict get $smaller $cell]
      incr changed
      continue
    }
    foreach iterm [[output_net $inst] getITerms] {
      set child [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $latest [$child getName]]} {
        lappend pending $child
      }
    }
  }
  utl::report [format "drivers round %d: %d made smaller, target %.3f ns" $round $changed $target]
  if {$changed == 0} break
  estimate_parasitics -placement
}

# The drivers move the branches apart again, so the feeds are balanced once more,
# now to the mean of every register.
balance_feeds all

# SRAM CLOCK PINS ON THE TREE
# A macro clock pin joins a register leaf of the channels or the west strip whose
# registers lie within 200 um of it, the one whose arrival, with 0.5 ns per mm for
# the wire to the pin, is closest to the register mean. Where there is no
# such leaf, the pin gets a clkbuf_8 of its own 8 um outside the macro, fed from
# the input net of the nearest leaf's buffer, so that it arrives with that leaf.
set leaves {}
foreach group {channels west} {
  foreach net [leaf_nets [[[dict get $branch_roots $group] findITerm X] getNet]] {
    set upper 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
        set upper 1
      }
    }
    if {!$upper} {
      lappend leaves $net
    }
  }
}
set times [leaf_means]
set register_mean [dict get [group_means] all]
set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_score 1e18
  set nearest ""
  set nearest_distance 1e18
  foreach net $leaves {
    set net_distance 1e18
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      set net_distance [expr {min($net_distance, [distance $x $y $pin_x $pin_y])}]
    }
    if {$net_distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $net_distance
    }
    if {$net_distance > 200000 || ![dict exists $times [$net getName]]} continue
    set score [expr {abs([dict get $times [$net getName]] + 0.5e-6 * $net_distance - $register_mean)}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
      set best_distance $net_distance
    }
  }
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$best ne ""} {
    $iterm connect $best
    utl::report [format "%s on %s, %.1f um from its nearest pin" $pin_name [$best getName] [microns $best_distance]]
    continue
  }
  set box [[$iterm getInst] getBBox]
  if {abs($pin_x - [$box xMin]) < 2000} {
    set pin_x [expr {$pin_x - 8000}]
  } elseif {abs($pin_x - [$box xMax]) < 2000} {
    set pin_x [expr {$pin_x + 8000}]
  } elseif {abs($pin_y - [$box yMin]) < 2000} {
    set pin_y [expr {$pin_y - 8000}]
  } else {
    set pin_y [expr {$pin_y + 8000}]
  }
  set feeder [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
  set buffer [clock_buffer sky130_fd_sc_hd__clkbuf_8 sram_clock_$index [microns $pin_x] [microns $pin_y] $feeder]
  $iterm connect [[$buffer findITerm X] getNet]
  utl::report [format "%s on its own clkbuf_8 from %s" $pin_name [$feeder getName]]
  incr index
}
estimate_parasitics -placement

estimate_parasitics -placement
set register_mean [dict get [group_means] all]
foreach iterm $sram_pins {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  utl::report [format "%s %+.3f ns from the register mean" $pin_name [expr {[arrival_at $pin_name] - $register_mean}]]
}


# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach file {constraints/ulrx_flow.sdc constraints/ulrx_common.sdc} {
  read_sdc $file
}
estimate_parasitics -placement

# LEGALISATION
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db build/ulrx/4_1_tree.odb
