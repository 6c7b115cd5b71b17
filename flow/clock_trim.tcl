# CLOCK TRIM ON EXTRACTED WIRES
# Sourced by the slew stage (flow/eco_slew.tcl) after flow/eco_setup.tcl, which has
# read the routed database with its extraction at each corner and indexed the rows
# (row_index). The tree step balances the tree on estimated wires, and the detailed
# route moves it: on route24m's layout the registers of clk spread 0.719 ns at ss
# against the 0.4 ns target, the lane-gated branch early and the leaves beside the
# macros late (runs/clock_tree.rst, "Where route24k's skew sits"). Leaf balancing
# alone, which only makes leaves later, moved the early end by 0.05 ns (trial t9c);
# this trim moves both ends.
#
# The trim changes cell sizes only, one step of a ladder at a time, and reads the
# result on the extracted wires after each round:
# * delay cells of the balancing (clkdlybuf4s50_1 to clkbuf_4, ordered by their
#   delay at ss into a light load), tree buffers (clkbuf_1 to clkbuf_16) and clock
#   gates (sdlclkp_1 to sdlclkp_4);
# * a cell is resized in place where the new size fits in its row; otherwise it
#   is left over its neighbours for the ECO's legalisation (trim_resize);
# * each sink outside its window is moved at the highest cell above it whose sinks
#   all lie on the same side of the window with room to move, and at the next
#   cell below where that one has no step left;
# * a step that takes any sink of the cell past the other side of the window,
#   moves it the wrong way, or takes a tree pin over its slew guard is taken back,
#   and the cell does not take that size for that move again;
# * late registers that no cell can make earlier set the window's top;
# * the rounds end in the best state they reached (trim_score), since a step also
#   moves the sinks of the cells beside it, which no check of the step sees; a
#   second pass on route24m's layout ended 0.04 ns worse at ss without this.
# Registers aim for a window TRIM_WINDOW wide at ss, first centred where the fewest
# of them lie outside it; SRAM clock pins aim within TRIM_SRAM of the register mean
# at ss, tt and ff. A pin on a long branch sits up to 0.15 ns later against the
# mean at ff than at ss (u_win0/u_macro/clk0 on route24m's layout after a first
# pass: -0.116 ns at ss, +0.035 ns at ff), so the SRAM window is not narrower than
# 0.08 ns, or such a pin cannot move. The margins against the targets of flow/check_clock_tree.sh
# (0.4 ns at ss and 0.1 ns at every corner) are left for the route of the nets that
# the trim changes, which the router lays anew: on route24m's antenna rounds'
# result that route moved registers against the mean by -0.04 to +0.03 ns (1st to
# 99th percentile), and by up to 0.12 ns on a few rerouted leaves (trial t11a).
set trim_window 0.30
set trim_sram 0.08
set trim_rounds 40
# A register clock pin keeps under 0.22 ns of slew at ss (about 0.13 ns at tt,
# against sign-off's 150 ps), and any other tree pin under 0.50 ns or what it had.
set trim_register_slew 0.22
set trim_tree_slew 0.50

set trim_ladders {
  delay {clkdlybuf4s50_1 clkdlybuf4s25_1 clkdlybuf4s18_1 clkdlybuf4s15_1 clkdlybuf4s18_2 clkbuf_1 clkbuf_2 clkbuf_4}
  buffer {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
  gate {sdlclkp_1 sdlclkp_2 sdlclkp_4}
}

# The ladder of a tree cell and its place on it, or an empty list.
proc trim_ladder {inst} {
  global trim_ladders
  set master [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
  set name [$inst getName]
  if {[string match clkdelay* $name] || [string match stall_clock_delay* $name] ||
      [string match clkdlybuf4s* $master]} {
    set kind delay
  } elseif {[string match sdlclkp_* $master]} {
    set kind gate
  } elseif {[string match clkbuf_* $master]} {
    set kind buffer
  } else {
    return {}
  }
  set ladder [dict get $trim_ladders $kind]
  set index [lsearch -exact $ladder $master]
  if {$index < 0} {
    return {}
  }
  return [list $ladder $index $kind]
}

# THE TREE
# Followed from the clk port through the database: a buffer's A or a clock gate's
# CLK passes the clock on; any other input on a clock net is a sink, except antenna
# diodes and the builder's dummy loads (buffers whose output drives nothing).
proc trim_tree {} {
  global block trim_parent trim_sinks trim_cells
  array unset trim_parent
  array unset trim_sinks
  set trim_cells {}
  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] 1
  }
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 90 "clock trim: no clk port net"
  }
  set pending [list [list [$port getNet] ""]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending end] net driver
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sky130_fd_sc_hd__diode* $master]} continue
      set output ""
      if {($pin eq "A" && [regexp {__(clk)?buf_|__clkdlybuf4s|__dlygate} $master]) ||
          ($pin eq "CLK" && [string match *dlclkp* $master])} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set output [$other getNet]
          }
        }
        if {$output eq ""} continue
        set trim_parent([$inst getName]) $driver
        lappend trim_cells $inst
        lappend pending [list $output [$inst getName]]
      } elseif {$driver ne "" && ([[$inst getMaster] isBlock] ||
                                  [dict exists $registers $iterm])} {
        lappend trim_sinks($driver) $iterm
      }
    }
  }
}

# Latency of a sink at each corner: the latest arrival of clk's rising edge in each
# scene, as flow/check_clock_tree.tcl reads it with one corner loaded. Returns a
# dict scene -> ns.
proc trim_latency {iterm} {
  set pin [sta_pin $iterm]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene path_clock]} continue
    if {$path_clock ne "clk"} continue
    set time [expr {[$path arrival] * 1e9}]
    if {![dict exists $found $scene] || $time > [dict get $found $scene]} {
      dict set found $scene $time
    }
  }
  $paths finish
  return $found
}

# Arrival and window of every sink, and the lowest and highest room of each cell's
# sinks against their windows: below(cell) is the least distance of a sink above its
# window's floor (negative when a sink is early), above(cell) the least distance
# below its ceiling (negative when one is late). Registers are judged at ss, where
# their target lies; SRAM clock pins at every corner against that corner's
# register mean.
proc trim_measure {} {
  global trim_parent trim_sinks trim_cells trim_center trim_window trim_sram trim_arrival trim_kind
  global trim_below trim_above trim_scenes trim_means
  array unset trim_arrival
  array unset trim_kind
  # The worst slack brings every arrival up to date after the resizes.
  sta::worst_slack_cmd max
  set registers {}
  set sums {}
  foreach driver [array names trim_sinks] {
    foreach iterm $trim_sinks($driver) {
      set times [trim_latency $iterm]
      if {[dict size $times] != [llength $trim_scenes]} {
        utl::error FLW 91 "clock trim: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clk arrival in every scene"
      }
      set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set trim_arrival($key) [list [dict get $times slow] $driver $times]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set trim_kind($key) sram
      } else {
        set trim_kind($key) register
        lappend registers [dict get $times slow]
        dict for {scene time} $times {
          if {![dict exists $sums $scene]} {
            dict set sums $scene 0
          }
          dict set sums $scene [expr {[dict get $sums $scene] + $time}]
        }
      }
    }
  }
  set means {}
  dict for {scene sum} $sums {
    dict set means $scene [expr {$sum / [llength $registers]}]
  }
  set mean [dict get $means slow]
  set trim_means $means
  if {$trim_center eq ""} {
    # The centre that leaves the fewest registers outside the window, found once.
    set sorted [lsort -real $registers]
    set best ""
    set step 0.005
    for {set c [expr {[lindex $sorted 0] + $trim_window / 2}]} {$c <= [lindex $sorted end]} {set c [expr {$c + $step}]} {
      set low [expr {$c - $trim_window / 2}]
      set high [expr {$c + $trim_window / 2}]
      set outside 0
      foreach time $sorted {
        if {$time < $low || $time > $high} {
          incr outside
        }
      }
      if {$best eq "" || $outside < [lindex $best 0]} {
        set best [list $outside $c]
      }
    }
    set trim_center [lindex $best 1]
  }
  array unset trim_below
  array unset trim_above
  set outside 0
  foreach key [array names trim_arrival] {
    lassign $trim_arrival($key) time driver times
    if {$trim_kind($key) eq "sram"} {
      set below ""
      set above ""
      dict for {scene time} $times {
        set scene_below [expr {$time - ([dict get $means $scene] - $trim_sram)}]
        set scene_above [expr {[dict get $means $scene] + $trim_sram - $time}]
        if {$below eq "" || $scene_below < $below} {
          set below $scene_below
        }
        if {$above eq "" || $scene_above < $above} {
          set above $scene_above
        }
      }
    } else {
      set below [expr {$time - ($trim_center - $trim_window / 2)}]
      set above [expr {$trim_center + $trim_window / 2 - $time}]
    }
    if {$below < 0 || $above < 0} {
      incr outside
    }
    set cell $driver
    while {$cell ne ""} {
      if {![info exists trim_below($cell)] || $below < $trim_below($cell)} {
        set trim_below($cell) $below
      }
      if {![info exists trim_above($cell)] || $above < $trim_above($cell)} {
        set trim_above($cell) $above
      }
      set cell $trim_parent($cell)
    }
  }
  set sorted [lsort -real $registers]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean $outside]
}

# The state's figure of merit, as the targets of flow/check_clock_tree.sh weigh it:
# the register spread at ss against 0.4 ns, or the SRAM clock pin furthest from the
# register mean at any corner against 0.1 ns, whichever is further over.
proc trim_score {low high} {
  global trim_arrival trim_kind trim_means
  set sram 0
  foreach key [array names trim_arrival] {
    if {$trim_kind($key) ne "sram"} continue
    dict for {scene time} [lindex $trim_arrival($key) 2] {
      set offset [expr {abs($time - [dict get $trim_means $scene])}]
      if {$offset > $sram} {
        set sram $offset
      }
    }
  }
  set spread [expr {$high - $low}]
  return [list [expr {max($spread / 0.4, $sram / 0.1)}] $spread $sram]
}

# Worst slew at ss on the pins of a cell's input and output nets against the guard.
proc trim_slew_ok {inst} {
  global trim_register_slew trim_tree_slew trim_slew_before trim_parent
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match sky130_fd_sc_hd__diode* [[[$iterm getInst] getMaster] getName]]} continue
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} continue
      set slew [get_property $pin slew_max]
      set guard [expr {[info exists trim_parent([[$iterm getInst] getName])] ? $trim_tree_slew : $trim_register_slew}]
      if {[info exists trim_slew_before($name)] && $trim_slew_before($name) > $guard} {
        set guard $trim_slew_before($name)
      }
      if {$slew > $guard + 0.001} {
        return 0
      }
    }
  }
  return 1
}

# The sizes to try for a move of a cell, first the likelier. A delay cell's ladder
# runs one way. A smaller buffer or gate is slower itself, but it loads the net
# ahead of it less, which makes it and its siblings earlier where that net is long:
# both neighbours are tried, the usual one first.
proc trim_steps {inst direction} {
  set found [trim_ladder $inst]
  if {![llength $found]} {
    return {}
  }
  lassign $found ladder index kind
  set usual [expr {$direction eq "later" ? $index - 1 : $index + 1}]
  set other [expr {$direction eq "later" ? $index + 1 : $index - 1}]
  set steps {}
  foreach next [expr {$kind eq "delay" ? [list $usual] : [list $usual $other]}] {
    if {$next >= 0 && $next < [llength $ladder]} {
      lappend steps sky130_fd_sc_hd__[lindex $ladder $next]
    }
  }
  return $steps
}

# A resize keeps the cell where the new size fits in its row in place
# (resize_in_place in flow/eco_setup.tcl); otherwise it stays at its origin over its
# neighbours, and the legalisation after the ECO (flow/eco_finish.tcl) moves it to
# the nearest free sites. Clock cells are few and their nets short beside their
# loads, so the move is allowed here, unlike for the data cells of the ECO.
proc trim_resize {inst master} {
  global trim_forced
  lassign [$inst getLocation] x y
  if {[resize_in_place $inst $master]} {
    dict unset trim_forced [$inst getName]
    return
  }
  replace_cell [get_cells [$inst getName]] $master
  $inst setLocation $x $y
  dict set trim_forced [$inst getName] 1
}

# The trim times each corner on the session's own extraction of it (max rules at ss,
# nom at tt, min at ff, read by flow/eco_setup.tcl), as flow/check_clock_tree.sh
# judges the final layout. On route24q's layout a trim on the nominal extraction at
# every corner read 0.350 ns of register spread at ss, and the maximum extraction
# of its routed result read 0.475 ns, with the clock mean 0.31 ns later.
proc trim_clock_tree {} {
  global trim_scenes
  set trim_scenes {slow typical fast}
  return [trim_rounds]
}

proc trim_rounds {} {
  global block trim_parent trim_sinks trim_cells trim_center trim_window trim_rounds trim_arrival trim_kind
  global trim_below trim_above trim_slew_before trim_forced trim_blocked trim_scenes
  set trim_center ""
  set trim_forced {}
  trim_tree
  utl::report "Clock trim: [llength $trim_cells] tree cells, [array size trim_sinks] cells driving sinks"
  foreach inst $trim_cells {
    foreach iterm [$inst getITerms] {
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
  # blocked: cell,direction -> why the cell is not moved that way again
  set blocked {}
  set first_master {}
  lassign [trim_measure] low high mean outside
  # The best state so far: its score and the size of each cell moved until then.
  lassign [trim_score $low $high] best_score spread sram
  set best_masters {}
  utl::report [format "Clock trim before: score %.3f (register spread %.3f ns at ss, SRAM clock pins up to %.3f ns from the mean)" \
    $best_score $spread $sram]
  utl::report [format "Clock trim before: registers %.3f to %.3f ns at ss (spread %.3f), mean %.3f, window %.3f to %.3f, %d sinks outside" \
    $low $high [expr {$high - $low}] $mean [expr {$trim_center - $trim_window / 2}] [expr {$trim_center + $trim_window / 2}] $outside]
  for {set round 1} {$round <= $trim_rounds} {incr round} {
    # Each sink outside its window asks for a move of the highest cell above it
    # whose sinks all have room that way, or of the next one below with a step left.
    set actions {}
    set late_stuck ""
    foreach key [array names trim_arrival] {
      lassign $trim_arrival($key) time driver
      if {$trim_below($driver) >= 0 && $trim_above($driver) >= 0} continue
      set chain {}
      set cell $driver
      while {$cell ne ""} {
        lappend chain $cell
        set cell $trim_parent($cell)
      }
      set top ""
      foreach cell $chain {
        if {$trim_below($cell) < 0 && $trim_above($cell) > 0.02} {
          set direction later
        } elseif {$trim_above($cell) < 0 && $trim_below($cell) > 0.02} {
          set direction earlier
        } else {
          break
        }
        set top $cell
        set top_direction $direction
      }
      set chosen ""
      if {$top ne ""} {
        for {set i [lsearch -exact $chain $top]} {$i >= 0 && $chosen eq ""} {incr i -1} {
          set cell [lindex $chain $i]
          foreach master [trim_steps [$block findInst $cell] $top_direction] {
            if {![dict exists $blocked $cell,$top_direction,$master]} {
              set chosen $cell
              set chosen_master $master
              break
            }
          }
        }
      }
      if {$chosen ne ""} {
        dict set actions $chosen [list $top_direction $chosen_master]
      } elseif {$trim_kind($key) eq "register" && $trim_above($driver) < 0 &&
                ($late_stuck eq "" || $time > $late_stuck)} {
        set late_stuck $time
      }
    }
    # A cell under another that moves this round waits.
    set moves {}
    dict for {cell move} $actions {
      set above $trim_parent($cell)
      set nested 0
      while {$above ne ""} {
        if {[dict exists $actions $above]} {
          set nested 1
          break
        }
        set above $trim_parent($above)
      }
      if {!$nested} {
        dict set moves $cell $move
      }
    }
    # Late registers that no cell can move set the window's top, and the rounds go
    # on with the early ones; steps held back by the old window may now pass.
    if {$late_stuck ne "" && $late_stuck > $trim_center + $trim_window / 2} {
      set trim_center [expr {$late_stuck + 0.002 - $trim_window / 2}]
      dict for {key why} $blocked {
        if {$why eq "past"} {
          dict unset blocked $key
        }
      }
      lassign [trim_measure] low high mean outside
      utl::report [format "Clock trim round %d: window moved to %.3f to %.3f ns by registers that no cell can make earlier, %d sinks outside" \
        $round [expr {$trim_center - $trim_window / 2}] [expr {$trim_center + $trim_window / 2}] $outside]
      continue
    }
    if {![dict size $moves]} break
    set applied {}
    dict for {cell move} $moves {
      lassign $move direction master
      set inst [$block findInst $cell]
      set old [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
      if {![dict exists $first_master $cell]} {
        dict set first_master $cell [list $old $x $y]
      }
      lappend applied $cell $direction $old $trim_below($cell) $trim_above($cell) $master
      trim_resize $inst $master
    }
    lassign [trim_measure] low high mean outside
    # Steps that overshoot, move the wrong way (a smaller leaf buffer can be faster,
    # since it loads the delay cell ahead of it less) or break a slew guard are
    # taken back.
    set undone 0
    foreach {cell direction old below above master} $applied {
      set inst [$block findInst $cell]
      if {$direction eq "later"} {
        set past [expr {$trim_above($cell) < 0}]
        set wrong [expr {$trim_below($cell) < $below + 0.005}]
      } else {
        set past [expr {$trim_below($cell) < 0}]
        set wrong [expr {$trim_above($cell) < $above + 0.005}]
      }
      set why [expr {$past ? "past" : ($wrong ? "wrong" : ([trim_slew_ok $inst] ? "" : "slew"))}]
      if {$why ne ""} {
        trim_resize $inst $old
        dict set blocked $cell,$direction,$master $why
        incr undone
      }
    }
    if {$undone} {
      lassign [trim_measure] low high mean outside
    }
    lassign [trim_score $low $high] score spread sram
    utl::report [format "Clock trim round %d: %d cells stepped, %d taken back; registers %.3f to %.3f ns (spread %.3f), mean %.3f, %d sinks outside, SRAM up to %.3f, score %.3f" \
      $round [expr {[llength $applied] / 6}] $undone $low $high [expr {$high - $low}] $mean $outside $sram $score]
    if {$score < $best_score} {
      set best_score $score
      set best_masters {}
      foreach cell [dict keys $first_master] {
        dict set best_masters $cell [[[$block findInst $cell] getMaster] getName]
      }
    }
  }
  # The rounds can end worse than they began (a step moves its siblings too, which
  # no check above sees), so the best state is restored.
  dict for {cell first} $first_master {
    set inst [$block findInst $cell]
    set master [expr {[dict exists $best_masters $cell] ? [dict get $best_masters $cell] : [lindex $first 0]}]
    if {[[$inst getMaster] getName] ne $master} {
      trim_resize $inst $master
    }
  }
  utl::report [format "Clock trim: best score %.3f restored" $best_score]
  set trim_blocked $blocked
  # Cells whose size came back to where it started return to their first place, so
  # that their nets are not routed again.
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
  utl::report [format "Clock trim after: %d cells resized, %d of them to be legalised; registers %.3f to %.3f ns at ss (spread %.3f), mean %.3f, %d sinks outside, SRAM up to %.3f, score %.3f" \
    $changed [dict size $trim_forced] $low $high [expr {$high - $low}] $mean $outside $sram $score]
  global trim_means
  foreach key [lsort [array names trim_arrival]] {
    if {$trim_kind($key) ne "sram"} continue
    set text "  SRAM clock pin $key from the register mean:"
    dict for {scene time} [lindex $trim_arrival($key) 2] {
      append text [format " %s %+.3f" $scene [expr {$time - [dict get $trim_means $scene]}]]
    }
    utl::report "$text ns"
  }
  return $changed
}
