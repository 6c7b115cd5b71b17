source flow/libs.tcl
read_db build/ulrx/3_1_global.odb
foreach file {constraints/ulrx_flow.sdc constraints/ulrx_common.sdc} {
  read_sdc $file
}

set block [ord::get_db_block]

# Removes the cells that drive only a net without loads, and then their own inputs.
proc sweep_dead {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep_dead $input
  }
}

proc x_of {inst} {
  return [lindex [$inst getLocation] 0]
}
proc y_of {inst} {
  return [lindex [$inst getLocation] 1]
}

# CHAIN ORDER
# Chains never cross a domain: seven on clk and one on apb_pclk. A domain's flops
# are cut into bands of equal count from south to north. Each band runs east along
# its southern half and back west along its northern half, so that both ends lie
# near the scan pins on the west edge.
proc chains_of {flops count} {
  set flops [lsort -command {apply {{a b} {expr {[y_of $a] - [y_of $b]}}}} $flops]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half [expr {[llength $band] / 2}]
    set out [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -command {apply {{a b} {expr {[x_of $b] - [x_of $a]}}}} [lrange $band $half end]]
    lappend chains [concat $out $back]
  }
  return $chains
}

# A synchroniser's first stage is followed at once by its second stage, so that
# it feeds nothing but the next flip-flop and no chain ends on it.
proc keep_synchronisers {chain} {
  set followers {}
  foreach flop $chain {
    if {![regexp {/stage1(\[[0-9]+\])?\$} [$flop getName]]} continue
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $chain} {
        dict set followers $flop [$iterm getInst]
      }
    }
  }
  set moved [dict values $followers]
  set ordered {}
  foreach flop $chain {
    if {$flop in $moved} continue
    lappend ordered $flop
    if {[dict exists $followers $flop]} {
      lappend ordered [dict get $followers $flop]
    }
  }
  return $ordered
}

# Falling-edge flops shift first, so that each rising-edge flop takes the bit that
# was there before the edge.
proc falling_first {chain} {
  set falling {}
  set rising {}
  foreach flop $chain {
    if {[regexp {sdf[a-z]*n_[0-9]$} [[$flop getMaster] getName]]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  return [concat $falling $rising]
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -edge_triggered -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

set chains [chains_of [scan_flops clk] 7]
lappend chains {*}[chains_of [scan_flops apb_pclk] 1]

# STITCHING
# scan_in feeds the first SCD, each Q the next SCD, and the last Q takes the
# scan_out port from the RTL's tie-off.
set report [open build/ulrx/scan_chains.txt w]
foreach chain $chains index {0 1 2 3 4 5 6 7} {
  set chain [falling_first [keep_synchronisers $chain]]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  sweep_dead $tie
  puts $report "chain $index [expr {$index < 7 ? "clk" : "apb_pclk"}] [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  utl::report "Chain $index: [llength $chain] flip-flops"
}
close $report

write_db build/ulrx/3_2_stitch.odb
