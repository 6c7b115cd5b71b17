set database $::env(ULRX_CHECK_DB)
set out $::env(ULRX_CHECK_REPORT)
set spef [expr {[info exists ::env(ULRX_CHECK_SPEF)] ? $::env(ULRX_CHECK_SPEF) : ""}]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set groups {addr0 addr1 wmask0 din0 csb0 csb1 web0}
set limited_groups {addr0 addr1 wmask0}

file mkdir [file dirname $out]
set report [open $out w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}
set failures {}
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

# LIBERTY AT TT
# The flow's SRAM view is a copy with the 0.04 ns limits removed, so the limits
# come from the kit's own file of the same name.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set original $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/[file tail $::env(SRAM_LIB)]
set constraints {constraints/ulrx_func.sdc constraints/ulrx_common.sdc}
set inputs [concat [list $cells $original $database] $constraints]
if {$spef ne ""} {
  lappend inputs $spef
  if {![string match *_nom.spef $spef]} {
    lappend failures "$spef is not the nom extraction of flow/extract.tcl that tt is judged on"
  }
}
foreach file $inputs {
  if {![file isfile $file]} {
    lappend failures "missing file $file"
  }
}
if {[llength $failures]} {
  finish
}

# PIN LIMITS OF THE KIT'S LIBERTY
# A bus or pin group of the cell takes its own max_transition, or the library's
# default_max_transition.
set source [open $original]
set stack {}
set default_limit ""
set limits [dict create]
foreach text [split [read $source] \n] {
  if {[regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
    set default_limit $value
  }
  if {[regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $text -> value]} {
    foreach group [lreverse $stack] {
      lassign $group kind name
      if {$kind in {bus pin} && [llength $stack] >= 3} {
        regsub {\[.*$} $name {} name
        if {![dict exists $limits $name]} {
          dict set limits $name $value
        }
        break
      }
    }
  }
  set opens [regexp -all {\{} $text]
  set closes [regexp -all {\}} $text]
  for {set index 0} {$index < $opens} {incr index} {
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^)"]*)"?\s*\)} $text -> kind name]} {
      lappend stack [list $kind [string trim $name]]
    } else {
      lappend stack {}
    }
  }
  set stack [lrange $stack 0 end-$closes]
}
close $source
foreach group $limited_groups {
  if {![dict exists $limits $group]} {
    lappend failures "no max_transition on $group in $original"
  }
}
if {$default_limit eq ""} {
  lappend failures "no default_max_transition in $original"
}
if {[llength $failures]} {
  finish
}
foreach group $groups {
  if {![dict exists $limits $group]} {
    dict set limits $group $default_limit
  }
}
set reference_limit [tcl::mathfunc::min {*}[lmap group $limited_groups {dict get $limits $group}]]

# TIMING AT TT IN FUNC
read_liberty $cells
read_liberty $original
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
line "func, tt_025C_1v80, [file tail $original] from the kit, $database, $parasitics"

# SLEW AT EVERY MACRO INPUT
# A pin tied to a constant never switches, so it is counted and not measured.
sta::find_logic_constants
set block [ord::get_db_block]
set macros 0
set measured {}
set tied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  incr macros
  foreach iterm [$inst getITerms] {
    set terminal [[$iterm getMTerm] getName]
    regsub {\[.*$} $terminal {} group
    if {$group ni $groups} continue
    set name [$inst getName]/$terminal
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "$name is not connected"
      continue
    }
    set pin [get_pins $name]
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      dict incr tied $group
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      set driver none
    } else {
      set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {$spef ne "" && ![sta::parasitics_annotated $driver_pin [sta::cmd_scene]]} {
        lappend failures "the net of $name has no parasitics in the SPEF"
      }
      set driver_inst [$driver getInst]
      set input_slew 0.0
      foreach input [$driver_inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set input_pin [get_pins [$driver_inst getName]/[[$input getMTerm] getName]]
        set input_slew [expr {max($input_slew, [get_property $input_pin slew_max])}]
      }
      set driver [format "%s/%s (%s, input %.3f ns)" [$driver_inst getName] [[$driver getMTerm] getName] \
                    [string map {sky130_fd_sc_hd__ ""} [[$driver_inst getMaster] getName]] $input_slew]
    }
    lappend measured [list $name $group $slew $driver]
  }
}
if {$macros != 8} {
  lappend failures "found $macros $sram_master macros, not 8"
}

line [format "%-7s %5s %5s %8s %8s %10s %10s  %s" group pins tied limit worst "over $reference_limit" "over limit" \
        "worst pin"]
foreach group $groups {
  set constant [expr {[dict exists $tied $group] ? [dict get $tied $group] : 0}]
  set limit [dict get $limits $group]
  set count 0
  set worst -1
  set worst_pin ""
  set over_reference 0
  set over_limit 0
  foreach entry $measured {
    lassign $entry name pin_group slew driver
    if {$pin_group ne $group} continue
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $reference_limit} {
      incr over_reference
    }
    if {$slew > $limit} {
      incr over_limit
      lappend failures [format "%s slew %.4f ns over its Liberty limit %s ns, driven by %s" $name $slew $limit $driver]
    }
  }
  if {!$count && !$constant} {
    lappend failures "no $group pin found"
    continue
  }
  if {!$count} {
    line [format "%-7s %5d %5d %8s" $group 0 $constant $limit]
    continue
  }
  line [format "%-7s %5d %5d %8s %8.4f %10d %10d  %s" $group $count $constant $limit $worst $over_reference \
          $over_limit $worst_pin]
}

# PINS OVER THE ADDRESS PIN LIMIT
# Data-in, chip-select and write-enable pins carry only the library's default
# limit, so they are listed against the address pins' figure but fail only over
# their own limit.
set over {}
foreach entry [lsort -real -decreasing -index 2 $measured] {
  if {[lindex $entry 2] > $reference_limit} {
    lappend over $entry
  }
}
puts $report "pins over $reference_limit ns: [llength $over]"
foreach entry $over {
  lassign $entry name group slew driver
  puts $report [format "  %-36s %8.4f ns  driven by %s" $name $slew $driver]
}
set worst [lindex [lsort -real -decreasing -index 2 $measured] 0]
line [format "worst slew %.4f ns at %s, %d of %d pins over %s ns" [lindex $worst 2] [lindex $worst 0] \
        [llength $over] [llength $measured] $reference_limit]
finish
