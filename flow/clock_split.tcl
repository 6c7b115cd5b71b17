# CLOCK SPLIT: EARLY REGISTERS ON A BRANCH THAT ALSO FEEDS A LATE ONE
# Sourced by flow/eco_split.tcl after flow/eco_setup.tcl and flow/clock_trim.tcl,
# whose tree, arrivals, ladders and resizes it uses. The trim moves a cell only
# where all the sinks below it lie on one side of its window (CLOCK TRIM ON
# EXTRACTED WIRES in flow/clock_trim.tcl). On route24r's layout the eight
# registers of one leaf sat 0.08 ns before any other register at ss, and the same
# leaf drives the useful-skew delay cell of the stall flop, whose register lies
# near the late end. No cell above those eight had all its sinks early, so both
# trim passes left them, and register skew ended at 0.401 ns against 0.4 ns
# (runs/route24r.rst).
#
# Here the earliest register, while it lies more than split_spread before the
# latest one at ss, asks for a later step of a cell above it, from its leaf up:
# * the cell takes the next size of its ladder towards later (trim_steps);
# * each delay cell below it that drives no early register, and whose sinks the
#   step made more than 5 ps later, then walks its ladder towards earlier, and
#   keeps the size that leaves its sinks nearest to where they were among those
#   that make none of them over 5 ps earlier than before. These are useful-skew
#   delays: on route24r the one under that leaf clocks the stall flop late, and
#   the worst setup path at ss ends at that flop (+0.097 ns);
# * the steps stay only where the register spread at ss falls by 2 ps or more,
#   no SRAM clock pin ends further from the register mean than trim_sram or than
#   before, whichever is larger, and the trim's slew guards hold (trim_slew_ok);
#   otherwise they are taken back and the next size or cell is tried.
# A cell whose branch holds an SRAM clock pin or more than split_sinks sinks is
# not moved: the trim balances those. split_spread leaves 0.04 ns of the 0.4 ns
# target for the route of the nets that the steps change.
set split_spread 0.36
set split_sinks 64

# The cells of the tree from a cell down, the cell first.
proc split_below {cell} {
  global split_children
  set cells [list $cell]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    set next [lindex $cells $i]
    if {[info exists split_children($next)]} {
      lappend cells {*}$split_children($next)
    }
  }
  return $cells
}

# The sinks (keys of trim_arrival) that the given cells drive.
proc split_sinks_of {cells} {
  global trim_sinks
  set keys {}
  foreach cell $cells {
    if {![info exists trim_sinks($cell)]} continue
    foreach iterm $trim_sinks($cell) {
      lappend keys [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $keys
}

proc split_times {keys} {
  global trim_arrival
  set times {}
  foreach key $keys {
    dict set times $key [lindex $trim_arrival($key) 0]
  }
  return $times
}

# The largest distance of the sinks from their arrivals in a dict of earlier times.
proc split_shift {before} {
  global trim_arrival
  set worst 0
  dict for {key time} $before {
    set shift [expr {abs([lindex $trim_arrival($key) 0] - $time)}]
    if {$shift > $worst} {
      set worst $shift
    }
  }
  return $worst
}

# The least change of the sinks against a dict of earlier times (negative when one
# is now earlier).
proc split_earliest {before} {
  global trim_arrival
  set least ""
  dict for {key time} $before {
    set change [expr {[lindex $trim_arrival($key) 0] - $time}]
    if {$least eq "" || $change < $least} {
      set least $change
    }
  }
  return $least
}

proc split_early_end {} {
  global block trim_scenes trim_center trim_forced trim_parent trim_arrival trim_kind trim_sram
  global trim_slew_before split_children split_spread split_sinks
  set trim_scenes {slow typical fast}
  set trim_center ""
  set trim_forced {}
  trim_tree
  array unset split_children
  foreach cell [array names trim_parent] {
    if {$trim_parent($cell) ne ""} {
      lappend split_children($trim_parent($cell)) $cell
    }
  }
  # The slews that the trim's guards start from.
  array unset trim_slew_before
  foreach cell [array names trim_parent] {
    foreach iterm [[$block findInst $cell] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach load [$net getITerms] {
        set name [[$load getInst] getName]/[[$load getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && ![info exists trim_slew_before($name)]} {
          set trim_slew_before($name) [get_property $pin slew_max]
        }
      }
    }
  }
  lassign [trim_measure] low high mean outside
  lassign [trim_score $low $high] score spread sram
  set sram_limit [expr {max($sram, $trim_sram)}]
  utl::report [format "Clock split before: registers %.3f to %.3f ns at ss (spread %.3f), SRAM clock pins up to %.3f ns from the mean" \
    $low $high $spread $sram]
  set first_master {}
  set tried {}
  while {1} {
    set floor [expr {$high - $split_spread}]
    set early ""
    foreach key [array names trim_arrival] {
      if {$trim_kind($key) ne "register"} continue
      set time [lindex $trim_arrival($key) 0]
      if {$time < $floor && ($early eq "" || $time < [lindex $trim_arrival($early) 0])} {
        set early $key
      }
    }
    if {$early eq ""} break
    set early_time [lindex $trim_arrival($early) 0]
    set moved 0
    set cell [lindex $trim_arrival($early) 1]
    while {$cell ne "" && !$moved} {
      set below [split_below $cell]
      set sinks [split_sinks_of $below]
      set has_sram 0
      foreach key $sinks {
        if {$trim_kind($key) eq "sram"} {
          set has_sram 1
        }
      }
      if {$has_sram || [llength $sinks] > $split_sinks} break
      set inst [$block findInst $cell]
      foreach master [trim_steps $inst later] {
        if {[dict exists $tried $cell,$master]} continue
        dict set tried $cell,$master 1
        set before [split_times $sinks]
        set old [[$inst getMaster] getName]
        trim_resize $inst $master
        trim_measure
        # Delay cells below whose sinks are not early and moved later, the highest
        # of each branch only.
        set comps {}
        foreach other [lrange $below 1 end] {
          set found [trim_ladder [$block findInst $other]]
          if {![llength $found] || [lindex $found 2] ne "delay"} continue
          set their [split_times [split_sinks_of [split_below $other]]]
          if {![dict size $their]} continue
          set skip 0
          dict for {key time} $their {
            if {[dict get $before $key] < $floor || $time - [dict get $before $key] <= 0.005} {
              set skip 1
            }
          }
          set up $trim_parent($other)
          while {$up ne $cell && $up ne ""} {
            if {[lsearch -exact $comps $up] >= 0} {
              set skip 1
            }
            set up $trim_parent($up)
          }
          if {!$skip} {
            lappend comps $other
          }
        }
        set comp_old {}
        foreach other $comps {
          set other_inst [$block findInst $other]
          lassign [trim_ladder $other_inst] ladder index
          set other_master [[$other_inst getMaster] getName]
          dict set comp_old $other $other_master
          set their {}
          dict for {key time} [split_times [split_sinks_of [split_below $other]]] {
            dict set their $key [dict get $before $key]
          }
          set best [list [split_shift $their] $other_master]
          for {set step [expr {$index + 1}]} {$step < [llength $ladder]} {incr step} {
            trim_resize $other_inst sky130_fd_sc_hd__[lindex $ladder $step]
            trim_measure
            set shift [split_shift $their]
            if {$shift < [lindex $best 0] && [split_earliest $their] >= -0.005} {
              set best [list $shift sky130_fd_sc_hd__[lindex $ladder $step]]
            }
          }
          trim_resize $other_inst [lindex $best 1]
          utl::report [format "  %s: %s -> %s holds its sinks within %.3f ns of where they were" \
            $other $other_master [lindex $best 1] [lindex $best 0]]
        }
        lassign [trim_measure] new_low new_high new_mean outside
        lassign [trim_score $new_low $new_high] new_score new_spread new_sram
        set slew_ok [trim_slew_ok $inst]
        foreach other $comps {
          if {![trim_slew_ok [$block findInst $other]]} {
            set slew_ok 0
          }
        }
        set keep [expr {$new_spread < $spread - 0.002 && $new_sram <= $sram_limit + 0.0005 && $slew_ok}]
        utl::report [format "Clock split: %s %s -> %s for %s at %.3f ns, %d delay cells held back; registers %.3f to %.3f ns (spread %.3f), SRAM up to %.3f, slew %s: %s" \
          $cell $old $master $early $early_time [llength $comps] $new_low $new_high $new_spread $new_sram \
          [expr {$slew_ok ? "within the guards" : "over a guard"}] [expr {$keep ? "kept" : "taken back"}]]
        if {$keep} {
          foreach {name was} [concat [list $cell $old] $comp_old] {
            if {![dict exists $first_master $name]} {
              lassign [[$block findInst $name] getLocation] x y
              dict set first_master $name [list $was $x $y]
            }
          }
          set low $new_low
          set high $new_high
          set spread $new_spread
          set sram $new_sram
          set moved 1
          break
        }
        dict for {other other_master} $comp_old {
          trim_resize [$block findInst $other] $other_master
        }
        trim_resize $inst $old
        trim_measure
      }
      set cell $trim_parent($cell)
    }
    if {!$moved} {
      utl::report [format "Clock split: no step moves %s (%.3f ns) later" $early $early_time]
      break
    }
  }
  # Cells back at their first size return to their first place.
  set changed 0
  dict for {cell first} $first_master {
    lassign $first old x y
    set inst [$block findInst $cell]
    if {[[$inst getMaster] getName] eq $old} {
      $inst setLocation $x $y
      dict unset trim_forced $cell
    } else {
      incr changed
      utl::report "  $cell: $old -> [[$inst getMaster] getName][expr {[dict exists $trim_forced $cell] ? ", to be legalised" : ""}]"
    }
  }
  row_index
  lassign [trim_measure] low high mean outside
  lassign [trim_score $low $high] score spread sram
  utl::report [format "Clock split after: %d cells resized, %d of them to be legalised; registers %.3f to %.3f ns at ss (spread %.3f), SRAM up to %.3f" \
    $changed [dict size $trim_forced] $low $high $spread $sram]
  return $changed
}
