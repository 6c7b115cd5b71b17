source flow/corners.tcl

# The start is a copy of revision A's final database. ULRX_ECO_STOP set to
# placement or global ends the run after that step, for work on an earlier
# database of revision A.
set start build/revb/start.odb
if {[info exists ::env(ULRX_ECO_START)]} {
  set start $::env(ULRX_ECO_START)
}
set stop none
if {[info exists ::env(ULRX_ECO_STOP)]} {
  set stop $::env(ULRX_ECO_STOP)
}
read_db $start
set ::clock_tree_built 1
foreach file {constraints/ulrx_flow.sdc constraints/ulrx_common.sdc} {
  read_sdc $file
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Revision A's extracted wires at each corner (the kit's max, nom and min rules with
# its via resistances, flow/extract.tcl), read before the edits change any net.
# ULRX_ECO_SPEF gives the files' common start, build/revb/revision_a_ by default.
# An earlier database of revision A has none, and ULRX_ECO_SPEF=none times it on
# placement estimates.
set spef build/revb/revision_a_
if {[info exists ::env(ULRX_ECO_SPEF)]} {
  set spef $::env(ULRX_ECO_SPEF)
}
if {$spef eq "none"} {
  estimate_parasitics -placement
} else {
  foreach {corner rc} {slow max typical nom fast min} {
    read_spef -corner $corner $spef$rc.spef
  }
}

set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]

proc bit {name index} {
  return "$name\\\[$index\\\]"
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 60 "no net $name"
  }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 61 "no instance $name"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Repair buffered the bus nets from the APB bridge at the west edge to u_regs some
# 1.9 mm east, and the regs group's spares stand beside u_regs. The first run took
# a bus net from u_regs' own input buffer only where that buffer's name said so, and
# six address bits (4 to 7, 10 and 11) were taken at the bridge: their new 2 mm
# branches gave 742 pins over the slew limit at ss (7.06 ns at
# spare_regs_nor2_2_4/B) and 6 capacitance misses. A source is now taken from the
# copy of the net, behind any chain of non-inverting buffers, whose loads come
# nearest to the spares; each buffer repeats the bridge's flop, so the logic is
# the same.
set spare_x 0
set spare_y 0
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_regs_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set spare_x [expr {$spare_x + $x}]
  set spare_y [expr {$spare_y + $y}]
  incr spare_count
}
if {$spare_count == 0} {
  utl::error FLW 68 "no spare of the regs group"
}
set spare_x [expr {$spare_x / $spare_count}]
set spare_y [expr {$spare_y / $spare_count}]

proc load_distance {net} {
  global spare_x spare_y
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# The buffers from a net to each copy of it, for the repeaters below.
set view_paths {}

proc regs_view {net} {
  global view_paths
  set best $net
  set best_distance [load_distance $net]
  set paths [dict create [$net getName] {}]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out eq "NULL"} continue
      lappend queue $out
      dict set paths [$out getName] [concat [dict get $paths [$current getName]] [list $inst]]
      set distance [load_distance $out]
      if {$distance ne "" && ($best_distance eq "" || $distance < $best_distance)} {
        set best $out
        set best_distance $distance
      }
    }
  }
  utl::report [format "Source %s taken from %s, loads %.0f um from the spares" [$net getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
  if {$best_distance ne "" && $best_distance < [ord::microns_to_dbu 200]} {
    dict set view_paths [$net getName] [dict get $paths [$best getName]]
  } elseif {$best_distance eq "" || $best_distance > [ord::microns_to_dbu 500]} {
    set best [repeat_along $best]
  }
  return $best
}

# REPEATERS
# Address bits 10 and 11 reach only the bridge's own decode, so no copy of them
# comes near the spares: the first run of this script drove their 2 mm branches
# from the bridge. Such a source gets a chain of repeaters instead, one beside each
# buffer of the longest chain that repair built for another bus net from the bridge
# to u_regs, of the same cell; those buffers stand on legal sites along a path that
# routed clean, and the legaliser moves each repeater to the nearest free site.
set added {}
proc repeat_along {net} {
  global view_paths block added
  set guide {}
  set guide_name ""
  dict for {name path} $view_paths {
    if {[llength $path] > [llength $guide]} {
      set guide $path
      set guide_name $name
    }
  }
  if {[llength $guide] == 0} {
    utl::error FLW 69 "no buffered bus net to lead repeaters for [$net getName]"
  }
  set current $net
  foreach buffer $guide {
    set index [llength $added]
    set repeater [odb::dbInst_create $block [$buffer getMaster] eco_revb_repeat$index]
    clear_decaps {*}[$buffer getLocation]
    $repeater setLocation {*}[$buffer getLocation]
    $repeater setPlacementStatus PLACED
    set next [new_net eco_revb_repeat_net$index]
    wire $repeater A $current
    wire $repeater X $next
    lappend added $repeater
    set current $next
  }
  utl::report "[llength $guide] repeaters for [$net getName] beside the buffers of $guide_name"
  return $current
}

# Every net whose pins change, for the incremental routing below.
set touched {}
proc wire {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched [$old getName]
  }
  $iterm connect $net
  lappend touched [$net getName]
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# SPARES
# The regs group holds two flops and the gates below. They are dont_touch only
# while unused, since odb refuses to reconnect a dont_touch instance.
set used {}
proc spare {cell index} {
  global used
  set inst [find_inst spare_regs_${cell}_$index]
  $inst setDoNotTouch 0
  lappend used $inst
  return $inst
}

# FILL AND ROUTER
# Fill comes out first, so that the antenna diodes and any repair buffer find free
# sites, and goes back after routing. The global router takes the flow's layers
# and adjustments before its incremental start.
remove_fillers

# The fill stage also put decap cells (class CORE, which remove_fillers keeps) in
# every gap of revision A. A repeater's place is cleared of them within 20 um, and
# the fill after routing fills the gaps again; the repeater trial before this, with
# the decaps in place, failed detailed placement on every repeater.
proc clear_decaps {x y} {
  global block
  set reach [ord::microns_to_dbu 20]
  set cleared 0
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) > $reach || abs($iy - $y) > $reach} continue
    odb::dbInst_destroy $inst
    incr cleared
  }
  return $cleared
}

if {$stop ne "placement"} {
  set_routing_layers -signal met1-met4 -clock met1-met4
  set_global_routing_layer_adjustment met1-met4 0.2
  global_route -start_incremental
}

# SOURCES
set valid [regs_view [find_net bus_valid]]
set write [regs_view [find_net bus_write]]
set address {}
for {set index 2} {$index < 12} {incr index} {
  lappend address [regs_view [find_net [bit bus_addr $index]]]
}
set enable_flop [find_inst {u_regs/cfg_enable$_DFFE_PN0P_}]
set reset [[$enable_flop findITerm RESET_B] getNet]

# CTRL DECODE
# word is bus_addr[11:2]; CTRL is word 0, which lies outside the table window.
set pairs {}
foreach index {0 1 2 3 4} {
  set gate [spare nor2_2 $index]
  set pair [new_net eco_revb_word_pair$index]
  wire $gate A [lindex $address [expr {2 * $index}]]
  wire $gate B [lindex $address [expr {2 * $index + 1}]]
  wire $gate Y $pair
  lappend pairs $pair
}
set low_half [new_net eco_revb_word_low_n]
set gate [spare nand2_2 0]
wire $gate A [lindex $pairs 0]
wire $gate B [lindex $pairs 1]
wire $gate Y $low_half
set high_half [new_net eco_revb_word_high_n]
set gate [spare nand2_2 1]
wire $gate A [lindex $pairs 2]
wire $gate B [lindex $pairs 3]
wire $gate Y $high_half
set four [new_net eco_revb_word_four]
set gate [spare nor2_2 5]
wire $gate A $low_half
wire $gate B $high_half
wire $gate Y $four
set ctrl_word [new_net eco_revb_ctrl_word]
set gate [spare and2_2 0]
wire $gate A $four
wire $gate B [lindex $pairs 4]
wire $gate X $ctrl_word

# CTRL WRITE
set access [new_net eco_revb_write_access]
set gate [spare and2_2 1]
wire $gate A $valid
wire $gate B $write
wire $gate X $access
set ctrl_write_n [new_net eco_revb_ctrl_write_n]
set gate [spare nand2_2 2]
wire $gate A $ctrl_word
wire $gate B $access
wire $gate Y $ctrl_write_n

# STALL_THR FLOPS
# Each spare flop takes the name that synthesis gives the register, so that the
# equivalence check pairs them by name. Its clock pin is already on a leaf of clk.
set thresholds {}
foreach index {0 1} {
  set flop [spare sdfrtp_1 $index]
  $flop rename "u_regs/cfg_stall_thr\\\[$index\\\]\$_DFFE_PN0P_"
  set q [new_net [bit eco_revb_stall_thr $index]]
  set d [new_net [bit eco_revb_stall_thr_next $index]]
  set mux [spare mux2_2 $index]
  wire $mux S $ctrl_write_n
  wire $mux A0 [regs_view [find_net [bit bus_wdata [expr {4 + $index}]]]]
  wire $mux A1 $q
  wire $mux X $d
  wire $flop D $d
  wire $flop RESET_B $reset
  wire $flop Q $q
  lappend thresholds $flop

  # The constant buffer towards the sequencer now repeats the flop.
  set buffer [[driver_of [find_net [bit cfg_stall_thr $index]]] getInst]
  wire $buffer A $q
}

# The tie cell that held STALL_THR at 0 has no loads left.
set tie_net [find_net u_regs/_0808_]
if {[llength [$tie_net getITerms]] != 1} {
  utl::error FLW 62 "u_regs/_0808_ still has loads"
}
set tie [[driver_of $tie_net] getInst]
set removed [list [$tie getName]]
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# CTRL READ-BACK
# Bits 5:4 read 0 at word 0 in revision A, so the flop is ORed into each bit.
foreach index {0 1} {
  set bit_net [find_net [bit bus_rdata [expr {4 + $index}]]]
  set old_driver [driver_of $bit_net]
  set old_net [new_net [bit eco_revb_rdata_a [expr {4 + $index}]]]
  wire [$old_driver getInst] [[$old_driver getMTerm] getName] $old_net
  set merged_n [new_net [bit eco_revb_rdata_n [expr {4 + $index}]]]
  set gate [spare a21oi_2 $index]
  wire $gate A1 $ctrl_word
  wire $gate A2 [[[lindex $thresholds $index] findITerm Q] getNet]
  wire $gate B1 $old_net
  wire $gate Y $merged_n
  set gate [spare inv_2 $index]
  wire $gate A $merged_n
  wire $gate Y $bit_net
}

# SCAN
# Both flops join the chain just ahead of the nearest flop on their own clock
# leaf whose scan input comes straight from another flop's Q.
set leaf [[[lindex $thresholds 0] findITerm CLK] getNet]
set spare_x [lindex [[lindex $thresholds 0] getLocation] 0]
set spare_y [lindex [[lindex $thresholds 0] getLocation] 1]
set best NULL
set best_distance 0
foreach iterm [$leaf getITerms] {
  set flop [$iterm getInst]
  if {$flop in $thresholds || [$flop findITerm SCD] eq "NULL"} continue
  set scan_net [[$flop findITerm SCD] getNet]
  set previous [driver_of $scan_net]
  if {$previous eq "NULL" || [[$previous getMTerm] getName] ne "Q"} continue
  lassign [$flop getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$best eq "NULL" || $distance < $best_distance} {
    set best $flop
    set best_distance $distance
  }
}
if {$best eq "NULL"} {
  utl::error FLW 63 "no chain link on [$leaf getName]"
}
set scan_enable [[$best findITerm SCE] getNet]
set scan_net [[$best findITerm SCD] getNet]
foreach flop $thresholds {
  wire $flop SCE $scan_enable
  wire $flop SCD $scan_net
  set scan_net [[$flop findITerm Q] getNet]
}
wire $best SCD $scan_net
utl::report "STALL_THR flops enter the chain ahead of [$best getName]"

foreach inst $used {
  utl::report "used [$inst getName] ([[$inst getMaster] getName])"
}

# CHAIN RECORD
# Each chain is traced from its scan_in port through SCD pins and any buffers on
# the way, and the record of revision A is rewritten with the new lengths.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
      set found NULL
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set found [next_flop [$pin getNet]]
        }
      }
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

set record_in [open build/ulrx/scan_chains.txt]
set record_out [open build/revb/scan_chains.txt w]
while {[gets $record_in line] >= 0} {
  lassign [split $line " "] word index clock length first last
  set flop [next_flop [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set count 0
  set names {}
  while {$flop ne "NULL"} {
    incr count
    lappend names [$flop getName]
    set flop [next_flop [[$flop findITerm Q] getNet]]
  }
  set grown [expr {$count - $length}]
  if {$grown != 0 && $grown != 2} {
    utl::error FLW 64 "chain $index traces $count flops, the record has $length"
  }
  if {[lindex $names 0] ne $first || [lindex $names end] ne $last} {
    utl::error FLW 65 "chain $index runs from [lindex $names 0] to [lindex $names end]"
  }
  puts $record_out "chain $index $clock $count $first $last"
  utl::report "chain $index: $count flops"
}
close $record_in
close $record_out

# HOLD ON THE NEW PATHS
# Revision A's extracted wires time the nets that the edits left alone, and the new
# nets have none yet, which errs towards hold misses. An input of a STALL_THR flop,
# or a pin that one drives, with under 0.1 ns of hold slack at any corner (the
# flow's hold margin) gets a delay cell ahead of it, up to three in a row. The rest
# of revision A keeps its own hold repair.
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set hold_pins [get_pins {u_regs/cfg_stall_thr*/D u_regs/cfg_stall_thr*/SCD}]
foreach flop $thresholds {
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend hold_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
foreach pin [lsort -unique $hold_pins] {
  set name [get_full_name $pin]
  for {set count 0} {$count < 3} {incr count} {
    set slack [get_property $pin slack_min]
    utl::report "hold slack at $name: $slack ns"
    if {$slack eq "INF" || $slack >= 0.1} break
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set index [llength $added]
    set buffer [odb::dbInst_create $block $delay_master eco_revb_hold$index]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set delayed [new_net eco_revb_hold_net$index]
    wire $buffer A $net
    wire $buffer X $delayed
    wire $inst [[$iterm getMTerm] getName] $delayed
    lappend added $buffer
  }
}
utl::report "[llength $added] repeaters and delay cells for hold on the new paths"

# PLACEMENT
# Only cells that the edits or the repairs above add may move. The spares are
# already legal where they stand.
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

estimate_parasitics -placement
report_corners
# No tie cell is added, and the fill of revision A abuts its tie cells, so the
# padding that the flow gives conb_1 would fail the placement check here.
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

if {$stop eq "placement"} {
  write_db build/revb/7_revb_placed.odb
  exit
}

# GLOBAL ROUTE
# Wires of every net whose pins changed are removed, so that the incremental
# global route gives those nets new guides and leaves the others alone.
file mkdir build/revb/reports
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set old_wire [$net getWire]
  if {$old_wire ne "NULL"} {
    odb::dbWire_destroy $old_wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file build/revb/reports/congestion_eco.rpt
utl::report "$rerouted nets rerouted"

# The incremental router holds routes only for the nets it rerouted, so slack here
# comes from placement estimates.
estimate_parasitics -placement
report_corners
report_checks -path_delay max -through [get_pins {u_regs/cfg_stall_thr*/Q}] -format full_clock_expanded
report_checks -path_delay max -to [get_pins {u_regs/cfg_stall_thr*/D}] -format full_clock_expanded
report_checks -path_delay min -to [get_pins {u_regs/cfg_stall_thr*/D u_regs/cfg_stall_thr*/SCD}]

if {$stop eq "global"} {
  write_db build/revb/7_revb_global.odb
  exit
}

# DETAILED ROUTE
# On revision A's routed database the router finds no access point for a few pins
# that the edits do not touch (DRT-1231 on u_peak_table/mags[416] RESET_B). The
# wires of the cells within 3 um of such a pin are removed, and the router starts
# again, up to eight times.
proc clear_around {inst} {
  global block
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu 3.0]
  set row_height [ord::microns_to_dbu 2.72]
  set cleared 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin} continue
    if {[$other_box yMax] < [$box yMin] - $row_height || [$other_box yMin] > [$box yMax] + $row_height} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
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
      -output_drc build/revb/reports/route_drc.rpt \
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

# ANTENNAS AFTER ROUTING
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file build/revb/reports/route_antennas_$round.txt]} break
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
  detailed_route \
    -output_drc build/revb/reports/route_drc.rpt \
    -verbose 1
}
check_antennas -report_file build/revb/reports/route_antennas.txt

# FILL
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# DISTURBANCE
# Cells are counted against the 1% limit without taps, fill and decap.
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {tapvpwrvgnd|__decap_|__fill_} [[$inst getMaster] getName]]} continue
  incr cells
}
utl::report "instances: $start_insts at the start, [llength [$block getInsts]] now, $cells cells without taps and fill"
utl::report "spare cells used: [llength $used], cells removed: [llength $removed]"

# VIEWS
# Sign-off and the hand-off extract this layout at each corner themselves.
write_db build/revb/7_revb.odb
write_def build/revb/7_revb.def
write_verilog build/revb/7_revb.v
write_verilog -include_pwr_gnd build/revb/7_revb_pg.v
