set database $::env(ULRX_CHECK_DB)
set mode $::env(ULRX_MODE)
set corner $::env(ULRX_CORNER)
set out $::env(ULRX_CHECK_REPORT)
set spef [expr {[info exists ::env(ULRX_CHECK_SPEF)] ? $::env(ULRX_CHECK_SPEF) : ""}]
set extra_sdc [expr {[info exists ::env(ULRX_CHECK_SDC)] ? $::env(ULRX_CHECK_SDC) : ""}]
set balance_limit 0.100
# Register skew is held to 0.4 ns at ss, where the tree is slowest.
set skew_limit 0.400

file mkdir [file dirname $out]
set report [open $out w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}
proc detail {text} {
  global report
  puts $report "  $text"
}
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}
proc finish {} {
  global failures report
  foreach text $failures {
    line "FAIL $text"
  }
  if {![llength $failures]} {
    line "PASS"
  }
  close $report
  exit [expr {[llength $failures] > 0}]
}

# LIBERTY AND EXTRACTION OF ONE CORNER
# A SPEF is taken only from flow/extract.tcl's extraction of the corner's rules,
# whose name ends in _max, _nom or _min.
switch $corner {
  ss {
    set libraries $::env(SLOW_LIB_FILES)
    set rc max
  }
  tt {
    set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
                     {*}$::env(ADDITIONAL_LIBS)]
    set rc nom
  }
  ff {
    set libraries $::env(FAST_LIB_FILES)
    set rc min
  }
  default {
    fail "unknown corner $corner"
    finish
  }
}
if {$spef ne "" && ![string match *_$rc.spef $spef]} {
  fail "$spef is not the $rc extraction that $corner is judged on"
  finish
}
set constraints [list constraints/ulrx_$mode.sdc constraints/ulrx_common.sdc]
if {$extra_sdc ne ""} {
  lappend constraints $extra_sdc
}
set inputs [concat $libraries $constraints [list $database]]
if {$spef ne ""} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
if {[llength $failures]} {
  finish
}

foreach file $libraries {
  read_liberty $file
}
set_thread_count $::env(NUM_CORES)
read_db $database
foreach file $constraints {
  read_sdc $file
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max
line "MODE $mode, CORNER $corner, [file tail [lindex $libraries 0]], $database, $parasitics"
line "Arrivals are late, with the SDC's derates, at each sink's capture edge."

# CLOCK-PATH SLEW LIMITS
# OpenSTA's own slew check does not apply set_max_transition -clock_path to clock
# pins here, and it has no query for the figure. The limit is read back from the
# constraints that OpenSTA writes out.
set written [file rootname $out].written.sdc
write_sdc -digits 4 $written
set limits [dict create]
set source [open $written]
foreach text [split [read $source] \n] {
  if {![regexp {^set_max_transition\s+(.*)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $text -> options clocks]} continue
  if {[string match *-data_path* $options]} continue
  set value [lindex $options end]
  set edges {rise fall}
  if {[string match *-rise* $options]} {
    set edges rise
  } elseif {[string match *-fall* $options]} {
    set edges fall
  }
  foreach clock $clocks {
    foreach edge $edges {
      dict set limits $clock $edge $value
    }
  }
}
close $source
file delete $written

# A limit in the SDC that the read-back missed fails, so that another written form
# cannot pass unnoticed.
foreach file $constraints {
  set source [open $file]
  foreach text [split [read $source] \n] {
    if {![regexp {^\s*set_max_transition\s.*(-clock_path|clocks)} $text]} continue
    if {[string match *-data_path* $text] || [dict size $limits]} continue
    fail "$file sets a clock-path slew limit that was not read back: [string trim $text]"
  }
  close $source
}

# CLOCK TREES
# Each clock is followed from its source through the timing graph. A pin with a
# combinational arc onward passes the clock (buffer, inverter, gate, mux), and a pin
# with a check or a clock-to-output arc is a sink. An output that drives nothing
# belongs to a dummy load of the tree builder. Arcs disabled by a case value carry
# no clock in this mode.
set block [ord::get_db_block]
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] $pin
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set tree [dict create]
  set sinks [dict create]
  set cells [dict create]
  set loads [dict create]
  set drivers [dict create]
  set unarced {}
  set dead_ends {}
  set pending {}
  foreach source [get_property $clock sources] {
    lappend pending [lindex [$source vertices] 0]
  }
  while {[llength $pending]} {
    set vertex [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set pin [$vertex pin]
    set pin_name [get_full_name $pin]
    if {[dict exists $tree $pin_name]} continue
    dict set tree $pin_name $vertex
    set onward {}
    set checked 0
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role eq "wire"} {
        dict set drivers $pin_name $pin
      }
      if {$role in {wire combinational}} {
        if {![$edge is_disabled_constant]} {
          lappend onward [$edge to]
        }
      } elseif {$role in {setup hold "Reg Clk to Q" "Latch En to Q"}} {
        set checked 1
      }
    }
    $edges finish
    if {[llength $onward]} {
      if {![$pin is_top_level_port] && [$pin is_load]} {
        dict set cells [get_full_name [$pin instance]] [get_property [$pin instance] ref_name]
      }
      lappend pending {*}$onward
    } elseif {$checked} {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      dict set sinks $pin_name [expr {[$master isBlock] ? "sram" : "register"}]
    } elseif {[$pin is_driver] && ![$pin is_top_level_port]} {
      dict set loads [get_full_name [$pin instance]] 1
    } else {
      set data_pin 0
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] in {setup hold}} {
          set data_pin 1
        }
      }
      $edges finish
      if {$data_pin || [$pin is_top_level_port]} {
        lappend dead_ends $pin_name
      } else {
        lappend unarced "$pin_name ([get_property [$pin instance] ref_name])"
      }
    }
  }
  if {[llength $unarced]} {
    line "$name loads without timing arcs:"
    foreach text $unarced {
      detail $text
    }
  }
  if {[llength $dead_ends]} {
    line "$name reaches data pins or ports:"
    foreach pin_name $dead_ends {
      detail $pin_name
    }
    fail "$name reaches [llength $dead_ends] data pins or ports, first [lindex $dead_ends 0]"
  }
  set trees($name) $tree
  set tree_sinks($name) $sinks
  set tree_cells($name) $cells
  set tree_loads($name) $loads

  if {$spef ne ""} {
    set missing {}
    dict for {pin_name pin} $drivers {
      if {![sta::parasitics_annotated $pin [sta::cmd_scene]]} {
        lappend missing $pin_name
      }
    }
    if {[llength $missing]} {
      fail "[llength $missing] nets of the $name tree have no parasitics in the SPEF, first driven by [lindex $missing 0]"
    }
  }
}

# UNCLOCKED SINKS
# Every register and macro clock pin must be a sink of some clock. Clock gates
# pass the clock on and are no sinks.
set reached [dict create]
foreach name [array names trees] {
  foreach pin_name [dict keys $trees($name)] {
    dict set reached $pin_name 1
  }
}
set unclocked {}
dict for {pin_name pin} $register_pins {
  if {![dict exists $reached $pin_name]} {
    lappend unclocked $pin_name
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^clk[0-9]*$} [[$iterm getMTerm] getName]]} continue
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {![dict exists $reached $pin_name]} {
      lappend unclocked $pin_name
    }
  }
}
if {[llength $unclocked]} {
  line "unclocked sinks:"
  foreach pin_name $unclocked {
    detail $pin_name
  }
  fail "[llength $unclocked] unclocked sinks, first [lindex $unclocked 0]"
}

# ARRIVALS AND SLEWS
# The latency of a pin is the clock's arrival there less the time of the source
# edge that caused it, the worst over its exception states.
proc latency {vertex edge clock} {
  set name [get_name $clock]
  set found ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_clock mark]} continue
    if {$path_clock ne $name} continue
    set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# The capture edge of a sink is the clock edge of its setup checks, else of its
# clock-to-output arc.
proc capture_edge {vertex} {
  set found ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role eq "setup" || ($found eq "" && $role in {"Reg Clk to Q" "Latch En to Q"})} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    if {$role eq "setup"} break
  }
  $edges finish
  return $found
}

proc statistics {values} {
  set count [llength $values]
  set total [tcl::mathop::+ {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low [expr {$total / $count}] $high [expr {$high - $low}]]
}

set worst_slew -1
set worst_slew_pin ""
set summary [list "" "" "" ""]
line [format "%-9s %-8s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set register_latency {}
  set sram_latency {}
  set sram_pins {}
  set clock_worst -1
  set clock_worst_pin ""
  set limit_over 0
  set no_arrival {}

  if {[dict exists $limits $name]} {
    line "$name pin edges over the clock-path limit:"
  }
  dict for {pin_name vertex} $trees($name) {
    foreach edge {rise fall} {
      set mark [expr {$edge eq "rise" ? "^" : "v"}]
      if {[latency $vertex $edge $clock] eq ""} {
        lappend no_arrival "$pin_name $mark"
        continue
      }
      set slew [sta::time_sta_ui [$vertex slew $edge max]]
      if {$slew > $clock_worst} {
        set clock_worst $slew
        set clock_worst_pin "$pin_name $mark"
      }
      if {[dict exists $limits $name $edge] && $slew > [dict get $limits $name $edge]} {
        incr limit_over
        detail [format "%-60s %s %.3f ns" $pin_name $mark $slew]
      }
    }
  }
  if {[llength $no_arrival]} {
    line "$name tree pins without an arrival:"
    foreach text $no_arrival {
      detail $text
    }
    fail "[llength $no_arrival] pin edges of the $name tree have no arrival, first [lindex $no_arrival 0]"
  }

  dict for {pin_name kind} $tree_sinks($name) {
    set vertex [dict get $trees($name) $pin_name]
    set edge [capture_edge $vertex]
    if {$edge eq ""} {
      fail "no capture edge at $pin_name"
      continue
    }
    set time [latency $vertex $edge $clock]
    if {$time eq ""} continue
    set time [sta::time_sta_ui $time]
    if {$kind eq "sram"} {
      lappend sram_latency $time
      lappend sram_pins $pin_name
    } else {
      lappend register_latency $time
    }
  }

  set buffers 0
  set inverters 0
  set gates 0
  set others {}
  dict for {inst_name cell} $tree_cells($name) {
    if {[dict exists $tree_loads($name) $inst_name]} continue
    set library_cell [get_lib_cells -quiet */$cell]
    if {[regexp {dlclkp} $cell]} {
      incr gates
    } elseif {$library_cell ne "" && [get_property $library_cell is_buffer]} {
      incr buffers
    } elseif {$library_cell ne "" && [get_property $library_cell is_inverter]} {
      incr inverters
    } else {
      lappend others "$inst_name ($cell)"
    }
  }
  line [format "%-9s cells: %d buffers, %d inverters, %d clock gates, %d other, %d dummy loads" $name $buffers \
          $inverters $gates [llength $others] [dict size $tree_loads($name)]]
  if {[llength $others]} {
    line "other cells in the $name tree:"
    foreach text $others {
      detail $text
    }
  }

  if {![llength $register_latency] && ![llength $sram_latency]} {
    fail "$name reaches no sink"
    continue
  }
  set register_mean ""
  set register_skew ""
  foreach kind {register sram} values [list $register_latency $sram_latency] {
    if {![llength $values]} {
      line [format "%-9s %-8s %6d" $name $kind 0]
      continue
    }
    lassign [statistics $values] count low mean high skew
    line [format "%-9s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $name $kind $count $low $mean $high $skew]
    if {$kind eq "register"} {
      set register_mean $mean
      set register_skew $skew
      if {$corner eq "ss" && $skew > $skew_limit} {
        fail [format "%s register skew %.3f ns at ss, over %.3f ns" $name $skew $skew_limit]
      }
    } else {
      set sram_skew $skew
    }
  }

  set offset ""
  if {[llength $sram_latency]} {
    if {$register_mean eq ""} {
      fail "$name reaches SRAM clock pins but no register"
    } else {
      set offset 0.0
      foreach time $sram_latency pin_name $sram_pins {
        set difference [expr {$time - $register_mean}]
        if {abs($difference) >= abs($offset)} {
          set offset $difference
          set offset_pin $pin_name
        }
      }
      line [format "%-9s largest SRAM clock pin offset from the register mean %+.3f ns at %s (limit %.3f ns)" \
              $name $offset $offset_pin $balance_limit]
      if {abs($offset) > $balance_limit} {
        fail [format "%s SRAM clock pin %s is %+.3f ns from the register mean, over %.3f ns" \
                $name $offset_pin $offset $balance_limit]
      }
    }
  }

  if {[dict exists $limits $name]} {
    set figures [dict get $limits $name]
    set rise_limit [expr {[dict exists $figures rise] ? [dict get $figures rise] : "none"}]
    set fall_limit [expr {[dict exists $figures fall] ? [dict get $figures fall] : "none"}]
    line [format "%-9s clock-path limit rise %s ns, fall %s ns, %d pin edges over" $name $rise_limit $fall_limit \
            $limit_over]
    if {$limit_over} {
      fail [format "%s: %d pin edges over the clock-path limit (rise %s ns, fall %s ns), worst %.3f ns at %s" \
              $name $limit_over $rise_limit $fall_limit $clock_worst $clock_worst_pin]
    }
  } else {
    line [format "%-9s no clock-path limit in the SDC" $name]
  }
  line [format "%-9s worst clock-tree slew %.3f ns at %s, among %d tree pins" $name $clock_worst $clock_worst_pin \
          [dict size $trees($name)]]
  if {$clock_worst > $worst_slew} {
    set worst_slew $clock_worst
    set worst_slew_pin $clock_worst_pin
  }
  if {$name eq "clk"} {
    set summary [list $register_mean $register_skew \
                   [expr {[llength $sram_latency] ? $sram_skew : ""}] $offset]
  }
}

line [format "worst clock-tree slew %.3f ns at %s" $worst_slew $worst_slew_pin]
set columns {}
foreach value $summary {
  if {$value eq ""} {
    lappend columns -
  } else {
    lappend columns [format %.3f $value]
  }
}
line [format "summary %s %s clk_mean %s clk_skew %s sram_skew %s sram_offset %s worst_slew %.3f unclocked %d" \
        $mode $corner {*}$columns $worst_slew [llength $unclocked]]
finish
