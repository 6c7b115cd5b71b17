source flow/libs.tcl
read_db build/ulrx/3_place.odb
foreach file {constraints/ulrx_flow.sdc constraints/ulrx_common.sdc} {
  read_sdc $file
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# SRAM CLOCK PINS
# The tree builder would give the sixteen macro clock pins a tree of their own,
# which arrives well before the registers. They come off the net here and get
# buffers of their own once the tree stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    lappend sram_clock_pins $iterm [[lindex [$net getBTerms] 0] getName]
    $iterm disconnect
  }
}

# TREE
# The clk pin is at the middle of the west edge, so the root buffer stands there and
# its wire is the trunk that runs east along the middle channel to the sinks' centre.
# Leaves are kept small, so that clock pins see a fast edge at every corner. Only
# the root's nets get the wide-spaced rule: on every level it cost the router its
# last tracks along the macros' read edges, where the read registers' leaves run.
repair_clock_inverters
clock_tree_synthesis \
  -apply_ndr root_only \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 \
  -repair_clock_nets

# FAR SINKS
# The tree builder hangs a few registers on upper nets of the tree up to 1.7 mm
# away, such as downlink stage registers in the channels. Each register more than
# 250 um from its clock driver moves to the nearest leaf of the same clock that is
# not behind a clock gate.
proc port_behind {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sky130_fd_sc_hd__clk* [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaves_by_port {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  dict lappend leaves_by_port [port_behind $net] $net
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= 250000} continue
  set port [port_behind $net]
  if {$port eq "" || ![dict exists $leaves_by_port $port]} continue
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves_by_port $port] {
    lassign [[$leaf getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved
}
utl::report "$moved far registers moved to a nearby leaf"

# LONG LEAVES
# Behind the lane clock gates the builder hangs six to ten registers of a lane on
# one leaf that spans 450 to 880 um, with its clkbuf_16 at one end, where its own
# clusters elsewhere stay within 60 um: on route24h, 15 of those registers saw
# over sign-off's 150 ps of clock-pin slew at tt (up to 199 ps), already 194 ps on
# the placement estimate. The global router routes leaves on the signal layers,
# and three measures on the routed database fell short (runs/clock_tree.rst). A
# leaf whose registers and driver span more than 300 um (half-perimeter) is cut at
# the widest gap between its registers along its longer side; the part away from
# the driver gets a clkbuf_16 of its own at its centre, fed from the driver's
# input net, so that it is a leaf beside the first one. Leaf balancing below then
# treats it as any other leaf.
proc span_of {points} {
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}
set long_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  set other 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      incr other
    }
  }
  if {$other > 0 || [llength $sinks] < 2} continue
  lassign [$driver getAvgXY] found dx dy
  lassign [span_of [concat $sinks [list [list $dx $dy]]]] w h
  if {$w + $h <= 300000} continue
  lappend long_leaves [list $net $driver $sinks $dx $dy [expr {$w >= $h ? 0 : 1}]]
}
set split 0
foreach entry $long_leaves {
  lassign $entry net driver sinks dx dy axis
  set sorted [lsort -integer -index $axis $sinks]
  set gap -1
  set cut 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $i
    }
  }
  set low [lrange $sorted 0 [expr {$cut - 1}]]
  set high [lrange $sorted $cut end]
  # The part whose centre lies farther from the driver moves.
  set centres {}
  foreach part [list $low $high] {
    set n [llength $part]
    set cx [expr {[tcl::mathop::+ {*}[lmap p $part {lindex $p 0}]] / $n}]
    set cy [expr {[tcl::mathop::+ {*}[lmap p $part {lindex $p 1}]] / $n}]
    lappend centres [list $cx $cy [expr {abs($cx - $dx) + abs($cy - $dy)}]]
  }
  if {[lindex $centres 0 2] > [lindex $centres 1 2]} {
    set part $low
    lassign [lindex $centres 0] cx cy
  } else {
    set part $high
    lassign [lindex $centres 1] cx cy
  }
  set input [[[$driver getInst] findITerm A] getNet]
  set name "[[$driver getInst] getName]_split"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
  $buffer setLocation [expr {$cx - 4000}] [expr {$cy - 1360}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set leaf [odb::dbNet_create $block "[$net getName]_split"]
  $leaf setSigType CLOCK
  [$buffer findITerm X] connect $leaf
  foreach sink $part {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $leaf
  }
  incr split
  utl::report [format "%s: %d of %d registers to %s, gap %.0f um" [$net getName] [llength $part] \
    [llength $sinks] $name [ord::dbu_to_microns $gap]]
}
utl::report "$split long leaves split"

# FAR SUBTREES
# The builder hangs a few subtrees on an upper net whose driver stands far away:
# on route24j, clknet_6_33_0_clk_regs ran from its clkbuf_16 at (1807, 836) um to
# three leaf buffers at x = 110 to 121 um, 1.9 mm of clock wire that read 0.835 ns
# of slew at ss at sign-off (the limit is 0.75 ns) and put those leaves 0.3 ns
# after the register mean, while other nets of the same depth had their drivers at
# x = 500 to 775 um. A clock buffer more than 600 um from the driver of its net is
# taken to the net of the same depth below the same port (counted in clock buffers
# from the port, with no clock gate on the way) whose driver is nearest to it,
# where that driver is less than half as far. Hung on that net itself, the five
# leaves that moved on route24j's placement loaded one net with 16 leaves over
# 600 by 1,000 um, and its far leaf read 0.977 ns at ss on the global route (trial
# t9a). The buffers that go to one net are therefore grouped (within 300 um of a
# group's first), and each group gets a clkbuf_16 of its own at its centre, fed
# from the net above that net's driver: a sibling of the same depth, so that the
# arrival stays that of the same depth over a shorter wire. The leaf balancing
# below makes up what remains, and the SRAM branches, fed from the net above
# their nearest leaf, follow.
proc tree_depths {} {
  global block
  set depths {}
  foreach port {clk apb_pclk} {
    set pending [list [[$block findBTerm $port] getNet] 0]
    while {[llength $pending]} {
      set pending [lassign $pending net depth]
      dict set depths [$net getName] [list $port $depth]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        lappend pending $output [expr {$depth + 1}]
      }
    }
  }
  return $depths
}
set depths [tree_depths]
set by_level {}
dict for {name entry} $depths {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
  dict lappend by_level $entry $net
}
set far_moves {}
dict for {name entry} $depths {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance <= 600000} continue
    set best ""
    set best_distance $distance
    if {[dict exists $by_level $entry]} {
      foreach other [dict get $by_level $entry] {
        if {$other eq $net} continue
        lassign [[$other getFirstOutput] getAvgXY] found ox oy
        set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
    }
    if {$best eq "" || $best_distance >= $distance / 2} {
      utl::report [format "%s: %s %.0f um from its driver, no nearer net of depth %d" [$net getName] \
        [$inst getName] [ord::dbu_to_microns $distance] [lindex $entry 1]]
      continue
    }
    dict lappend far_moves [$best getName] [list $iterm $x $y]
    utl::report [format "%s: %s %.0f um from its driver, to a sibling of %s (%.0f um)" [$net getName] \
      [$inst getName] [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}
set far_buffers 0
dict for {target moves} $far_moves {
  set parent [[[[$block findNet $target] getFirstOutput] getInst] findITerm A]
  set parent [$parent getNet]
  set groups {}
  foreach move $moves {
    lassign $move iterm x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i 0] first fx fy
      if {abs($x - $fx) + abs($y - $fy) <= 300000} {
        lset groups $i end+1 $move
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $move]
    }
  }
  foreach group $groups {
    set cx [expr {[tcl::mathop::+ {*}[lmap move $group {lindex $move 1}]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap move $group {lindex $move 2}]] / [llength $group]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clkbuf_far_$far_buffers]
    $buffer setLocation [expr {$cx - 4000}] [expr {$cy - 1360}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set output [odb::dbNet_create $block clknet_far_$far_buffers]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    foreach move $group {
      set iterm [lindex $move 0]
      $iterm disconnect
      $iterm connect $output
    }
    utl::report [format "clkbuf_far_%d: %d subtrees at (%.0f, %.0f) um, fed from %s" $far_buffers [llength $group] \
      [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [$parent getName]]
    incr far_buffers
  }
}
utl::report "$far_buffers clock buffers for far subtrees"

# ROOT BUFFERS
# Each clock port drives one buffer beside its pin, so that the port's own net is
# short and the trunk wire to the tree's root is driven by a clkbuf_16.
foreach port {clk apb_pclk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {max([$box xMin], [[$block getCoreArea] xMin]) + 2000}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $port -buffer_name ${port}_root \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set_propagated_clock [all_clocks]
# CLOCK WIRES FOR BALANCING
# The builder times its wires on met3 (the platform's set_wire_rc -clock), but the
# router lays the leaves, and most of the tree, on met1 and met2 with 5.7 times
# met3's resistance (runs/clock_tree.rst). Balanced on met3, long leaves came out
# late and compact gated branches early: on route24j's global route the register
# skew read 0.997 ns at ss. The leaves and the SRAM branches below are therefore
# balanced with clock wires timed on met2, which took that skew to 0.556 ns at ss
# and setup at global route from -0.244 to +0.046 ns (trials t8e and t8f).
set_wire_rc -clock -layer met2
estimate_parasitics -placement

# Arrival of the rising edge at each register clock pin of the clock, midway between
# early and late, in ns, grouped by the pin's net.
proc sink_arrivals {clock} {
  set by_net {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    utl::error FLW 41 "no register arrivals for $clock"
  }
  dict for {pin corners} [dict get $latencies $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend by_net [[$iterm getNet] getName] [list $iterm [expr {[lindex [dict values $corners] 0] * 1e9}]]
  }
  return $by_net
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# LEAF BALANCING
# The tree builder leaves the leaves of clk about 0.8 ns apart, the earliest in the
# macro channels. The target is the 97th percentile of the leaves' arrivals before
# balancing, high enough that the late leaves beside the macros, which the macro
# clock pins join, sit at the mean. An early leaf gets a delay cell ahead of its
# leaf buffer, the largest whose delay at ss (from the Liberty, into a clkbuf_16)
# is within 40 ps of what the leaf lacks, and again in later rounds. Sinks on a net
# that also feeds other tree cells (the builder's dummy loads aside) get a clkbuf_8
# of their own at their centre instead, since the tree builder hangs a few far
# registers on upper nets. Later leaves keep their timing.
set delay_cells {
  0.90 sky130_fd_sc_hd__clkdlybuf4s50_1
  0.56 sky130_fd_sc_hd__clkdlybuf4s25_1
  0.42 sky130_fd_sc_hd__clkdlybuf4s15_1
  0.25 sky130_fd_sc_hd__clkbuf_1
  0.19 sky130_fd_sc_hd__clkbuf_2
}
set delay_masters [lmap {delay cell} $delay_cells {set cell}]
set inserted 0
foreach clock {clk apb_pclk} {
  set target ""
  for {set round 0} {$round < 4} {incr round} {
    set by_net [sink_arrivals $clock]
    set leaf_times {}
    dict for {net_name sinks} $by_net {
      lappend leaf_times [mean [lmap sink $sinks {lindex $sink 1}]]
    }
    if {$target eq ""} {
      set target [percentile $leaf_times 0.97]
    }
    set all_times [concat {*}[lmap sinks [dict values $by_net] {lmap sink $sinks {lindex $sink 1}}]]
    utl::report [format "%s round %d: %d leaves, sinks %.3f to %.3f ns, mean %.3f, target %.3f" $clock $round \
      [dict size $by_net] [tcl::mathfunc::min {*}$all_times] [tcl::mathfunc::max {*}$all_times] [mean $all_times] $target]
    set changed 0
    dict for {net_name sinks} $by_net {
      set need [expr {$target - [mean [lmap sink $sinks {lindex $sink 1}]]}]
      if {$need < 0.15} continue
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      lassign [$driver getAvgXY] found x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set driver_master [[$driver getInst] getMaster]
      set others 0
      foreach other [$net getITerms] {
        if {![string match clkload* [[$other getInst] getName]]} {
          incr others
        }
      }
      set only_sinks [expr {$others == [llength $sinks] + 1}]
      if {$only_sinks && [string match sky130_fd_sc_hd__clk* [$driver_master getName]] && [$driver_master getName] ne "sky130_fd_sc_hd__sdlclkp_4"} {
        set cell ""
        foreach {delay candidate} $delay_cells {
          if {$delay <= $need + 0.04} {
            set cell $candidate
            break
          }
        }
        insert_buffer -buffer_cell $cell -load_pins [get_pins [[$driver getInst] getName]/A] \
          -buffer_name clkdelay_$inserted -location $location
      } else {
        set loads [lmap sink $sinks {get_pins [[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]}]
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
          lassign [[lindex $sink 0] getAvgXY] found x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]] \
                        [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $loads -buffer_name clkdelay_$inserted \
          -location $location
      }
      incr inserted
      incr changed
    }
    if {$changed == 0} break
    estimate_parasitics -placement
  }
}
utl::report "$inserted delay cells in the clock leaves"

# SRAM CLOCK PINS AFTER THE TREE
# Each macro clock pin gets a branch of its own: a clkbuf_16 beside the leaf buffer
# nearest to it, fed from the tree net above that leaf's delay cells, and a second
# clkbuf_16 halfway to the pin where the pin is more than 300 um away. Delay cells
# ahead of the first buffer then make up what the branch lacks against the
# register mean, as for a leaf. Joined to the nearest register leaf instead (up to
# 600 um away), u_win0/u_macro/clk0 hung on a leaf 530 um away and u_res1 and u_res2
# clk0 shared one, at 161 to 189 ps of clock-pin slew at tt on route24h's and
# route24i's placement estimate; with their own branches the sixteen pins read 60
# to 89 ps there, with all register clock pins under 150 ps (tree trial t8a, on
# route24i's placement). An earlier try, with 250 um in place of 600 and a buffer
# beside the macro fed from the nearest leaf feeder, arrived 0.73 and 1.80 ns late,
# since those feeders were delay cells 355 and 552 um away that then drove the
# long wire.
proc clock_arrival_at {iterm clock} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    utl::error FLW 42 "no arrival of $clock at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {[lindex [dict values [dict get $found $clock]] 0] * 1e9}]
}

set leaves {}
dict for {port nets} $leaves_by_port {
  foreach net $nets {
    if {[port_behind $net] ne $port} continue
    dict lappend leaves $port $net
  }
}

set sram_buffers {}
set index 0
foreach {iterm port} $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves $port] {
    lassign [[$leaf getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set driver [[$best getFirstOutput] getInst]
  set feeder [[$driver findITerm A] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set above [$feeder getFirstOutput]
    if {$above eq "NULL" || [lsearch -exact $delay_masters [[[$above getInst] getMaster] getName]] < 0} break
    set above [$above getInst]
    set feeder [[$above findITerm A] getNet]
  }
  lassign [$driver getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] sram_clock_buffer_$index]
  set output [odb::dbNet_create $block sram_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feeder
  [$buffer findITerm X] connect $output
  $buffer setLocation $x [expr {$y + 2720}]
  $buffer setPlacementStatus PLACED
  set repeater ""
  if {$best_distance > 300000} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] sram_clock_repeater_$index]
    [$repeater findITerm A] connect $output
    set output [odb::dbNet_create $block sram_clock_${index}_far]
    $output setSigType CLOCK
    [$repeater findITerm X] connect $output
    $repeater setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
    $repeater setPlacementStatus PLACED
  }
  $iterm connect $output
  lappend sram_buffers $buffer $iterm $port
  utl::report [format "%s/%s: clkbuf_16 beside %s, %.1f um away, on %s%s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$driver getName] [ord::dbu_to_microns $best_distance] [$feeder getName] \
    [expr {$repeater eq "" ? "" : ", with a clkbuf_16 repeater halfway"}]]
  incr index
}
estimate_parasitics -placement

for {set round 0} {$round < 6} {incr round} {
  set register_mean {}
  foreach clock {clk apb_pclk} {
    set times [concat {*}[lmap sinks [dict values [sink_arrivals $clock]] {lmap sink $sinks {lindex $sink 1}}]]
    dict set register_mean $clock [mean $times]
  }
  set changed 0
  set needs {}
  foreach {buffer iterm port} $sram_buffers {
    set time [clock_arrival_at $iterm $port]
    set need [expr {[dict get $register_mean $port] - $time}]
    lappend needs $need
    utl::report [format "round %d: %s/%s %.3f ns, %+.3f ns from the mean" $round [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $time [expr {-$need}]]
  }
  foreach {buffer iterm port} $sram_buffers need $needs {
    if {$need < 0.08} continue
    set cell ""
    foreach {delay candidate} $delay_cells {
      if {$delay <= $need + 0.04} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      set cell sky130_fd_sc_hd__clkbuf_2
    }
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$buffer getName]/A] -buffer_name clkdelay_$inserted \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr inserted
    incr changed
  }
  if {$changed == 0} break
  estimate_parasitics -placement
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
