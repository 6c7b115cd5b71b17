source flow/libs.tcl
read_db build/ulrx/2_6_scan.odb
foreach file {constraints/ulrx_flow.sdc constraints/ulrx_common.sdc} {
  read_sdc $file
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 2.72
set halo 4.0

# Row orientation by row height index from the core's bottom.
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Places cells left to right from each wanted x, in the row at y and then in rows
# further in the direction step (1 up, -1 down), never past x_end.
proc place_in_rows {insts wanted_x x_start x_end y step} {
  global row_orient row_height
  set cursor $x_start
  foreach inst $insts x $wanted_x {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$x eq ""} {
      set x $cursor
    }
    set x [expr {max($x, $cursor)}]
    if {$x + $width > $x_end} {
      set y [expr {$y + $step * $row_height}]
      set x $x_start
    }
    set x [expr {ceil($x / 0.46 - 1e-6) * 0.46}]
    set row_y [ord::microns_to_dbu $y]
    if {![dict exists $row_orient $row_y]} {
      utl::error FLW 20 "no row at y = $y for [$inst getName]"
    }
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation [ord::microns_to_dbu $x] $row_y
    $inst setPlacementStatus FIRM
    set cursor [expr {$x + $width}]
  }
}

proc is_register {inst} {
  return [string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]
}

proc loads_of {iterm} {
  set loads {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal] && [$other getInst] ne [$iterm getInst]} {
      lappend loads [$other getInst]
    }
  }
  return $loads
}

proc row_at_or_beyond {y step} {
  global core_y row_height
  set index [expr {$step > 0 ? ceil(($y - $core_y) / $row_height - 1e-6) : floor(($y - $core_y) / $row_height + 1e-6) - 1}]
  return [expr {$core_y + $index * $row_height}]
}

# READ REGISTERS
# Each macro's 32 read registers stand in the rows beside its read edge, each
# under or over its dout1 pin. The stall hold logic between pin and register (up
# to three cells deep) takes the row next to the macro.
proc path_to_register {iterm} {
  set logic {}
  set front [loads_of $iterm]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach inst $front {
      if {[is_register $inst]} {
        return [list $logic $inst]
      }
      lappend logic $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next {*}[loads_of $output]
        }
      }
    }
    set front $next
  }
  return [list $logic ""]
}

set channel_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  set box [$inst getBBox]
  set reads_up [expr {[$inst getOrient] eq "R0"}]
  set step [expr {$reads_up ? 1 : -1}]
  set edge_y [ord::dbu_to_microns [expr {$reads_up ? [$box yMax] : [$box yMin]}]]
  set first_row [row_at_or_beyond [expr {$edge_y + $step * $halo}] $step]
  set logic {}
  set logic_x {}
  set registers {}
  set registers_x {}
  foreach iterm [$inst getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
    lassign [path_to_register $iterm] path register
    foreach cell $path {
      if {$cell ni $logic} {
        lappend logic $cell
        lappend logic_x [expr {$pin_x - 2.0}]
      }
    }
    if {$register ne "" && $register ni $registers} {
      lappend registers $register
      lappend registers_x [expr {$pin_x - 4.0}]
    }
  }
  set x0 [expr {[ord::dbu_to_microns [$box xMin]] + 2.0}]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] - 2.0}]
  set order [lsort -real -indices $logic_x]
  place_in_rows [lmap i $order {lindex $logic $i}] [lmap i $order {lindex $logic_x $i}] $x0 $x1 $first_row $step
  set order [lsort -real -indices $registers_x]
  place_in_rows [lmap i $order {lindex $registers $i}] [lmap i $order {lindex $registers_x $i}] $x0 $x1 \
    [expr {$first_row + 3 * $step * $row_height}] $step
  lappend channel_cells {*}$logic {*}$registers
  utl::report "[$inst getName]: [llength $registers] read registers, [llength $logic] cells before them"
}

# STALL MUXES
# The wrapper's own cells (the replay copy of the port 1 address and its mux) stand
# east of the macro beside the port 1 address pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  set prefix "[file dirname [$inst getName]]/"
  set wrapper {}
  foreach other [$block getInsts] {
    if {[string first $prefix [$other getName]] == 0 && $other ne $inst && [$other getPlacementStatus] ne "FIRM"} {
      lappend wrapper $other
    }
  }
  set box [$inst getBBox]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^(addr1\[[2-6]\]|csb1)$} [[$iterm getMTerm] getName]]} {
      lappend pin_y [ord::dbu_to_microns [lindex [$iterm getAvgXY] 2]]
    }
  }
  set x0 [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
  set y [row_at_or_beyond [tcl::mathfunc::min {*}$pin_y] 1]
  place_in_rows $wrapper {} $x0 [expr {$x0 + 50.0}] $y 1
  lappend channel_cells {*}$wrapper
}

# DOWNLINK STAGES
# Stage 1 stands at the north end of the channel between the columns, stage 2 at
# its south end, each in bit order under its pins.
set window_edge 0
set residual_edge 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  set box [$inst getBBox]
  if {[string match *u_win* [$inst getName]]} {
    set window_edge [expr {max($window_edge, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set residual_edge [expr {min($residual_edge, [ord::dbu_to_microns [$box xMin]])}]
  }
}
set stage1 {}
set stage2 {}
for {set bit 0} {$bit < 128} {incr bit} {
  foreach iterm [[[$block findBTerm "dl_in\[$bit\]"] getNet] getITerms] {
    if {[is_register [$iterm getInst]]} {
      lappend stage1 [$iterm getInst]
    }
  }
  foreach iterm [[[$block findBTerm "dl_out\[$bit\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
      lappend stage2 [$iterm getInst]
    }
  }
}
set x0 [expr {$window_edge + $halo + 2.0}]
set x1 [expr {$residual_edge - $halo - 2.0}]
place_in_rows $stage1 {} $x0 $x1 [expr {$core_top - $row_height}] -1
place_in_rows $stage2 {} $x0 $x1 $core_y 1
lappend channel_cells {*}$stage1 {*}$stage2
utl::report "Downlink stages: [llength $stage1] and [llength $stage2] registers"

# GLOBAL PLACEMENT
# One timing-driven reweighting, at 30% overflow, since each costs a full
# repair_design and a rebuffer of every net (about 33 minutes at this size).
# CI places without it (ULRX_GPL_TIMING=0), because its checks at this stage judge
# constraints, floorplan, taps and chains but not slack.
set channel_names [lmap inst $channel_cells {$inst getName}]
if {$::env(ULRX_GPL_TIMING)} {
  global_placement -timing_driven -timing_driven_net_reweight_overflow {30} -density 0.60
} else {
  global_placement -density 0.60
}

# Timing-driven placement adds buffers.
global_connect

# The channel cells may move again when repair resizes them. Timing-driven
# placement may have replaced some of them, so they are found again by name.
foreach name $channel_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

write_db build/ulrx/3_1_global.odb
