source flow/libs.tcl
read_db build/ulrx/3_3_spares.odb
foreach file {constraints/ulrx_flow.sdc constraints/ulrx_common.sdc} {
  read_sdc $file
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# SRAM TIE CELLS
# Synthesis gives all eight macros' constant pins (the write masks among them) one
# tie cell, whose net crossed both macro columns with a 6.7 ns edge at ss. Each
# tied pin gets a conb_1 of its own, 6 um from the pin outside the keep-out.
set block [ord::get_db_block]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

proc beside_pin {iterm offset} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if {abs($x - [ord::dbu_to_microns [$box xMin]]) < 2} {
    return [list [expr {$x - $offset}] $y]
  } elseif {abs($x - [ord::dbu_to_microns [$box xMax]]) < 2} {
    return [list [expr {$x + $offset}] $y]
  } elseif {abs($y - [ord::dbu_to_microns [$box yMin]]) < 2} {
    return [list $x [expr {$y - $offset}]]
  }
  return [list $x [expr {$y + $offset}]]
}

set ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set output [[$driver getMTerm] getName]
    set tie [odb::dbInst_create $block $tie_master sram_tie_$ties]
    set net [odb::dbNet_create $block sram_tie_net_$ties]
    [$tie findITerm $output] connect $net
    $iterm disconnect
    $iterm connect $net
    lassign [beside_pin $iterm 6.0] x y
    $tie setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $tie setPlacementStatus PLACED
    incr ties
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || [string match sram_tie_* [$inst getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    utl::report "Removed [$inst getName], which ties no pin now"
    odb::dbInst_destroy $inst
  }
}
utl::report "Placed $ties tie cells beside SRAM pins"
estimate_parasitics -placement

# SRAM PIN BUFFERS
# Each switching input pin of a macro gets a buffer 6 um from it, outside the
# keep-out. The address pins carry 0.04 ns in the SRAM's Liberty. The buffer's
# output edge follows its load, and with about 17 fF of pin and wire a buf_8 gave
# 0.0416 ns at tt (route24e), where a buf_12's table gives about 0.036 ns. Each
# address buffer gets a buf_4 ahead of it, 14 um from the pin, so that its own
# input edge is short too. The data, select and write-enable pins take a buf_4,
# since the window's data nets run past four macros.
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [regexp {^clk[01]$} $pin_name] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    set address [regexp {^(addr0|addr1|wmask0)\[} $pin_name]
    set cell [expr {$address ? "sky130_fd_sc_hd__buf_12" : "sky130_fd_sc_hd__buf_4"}]
    set pin [get_pins [$inst getName]/$pin_name]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [beside_pin $iterm 6.0] \
      -buffer_name sram_pin_buffer_$buffered
    if {$address} {
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins [$buffer getName]/A] \
        -location [beside_pin $iterm 14.0] -buffer_name sram_pin_driver_$buffered
    }
    incr buffered
  }
}
utl::report "Inserted $buffered buffers beside SRAM input pins"

# Supply pins are joined first, since global_connect skips cells marked do-not-touch.
global_connect
foreach inst [$block getInsts] {
  if {[string match sram_tie_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# PORTS, SLEW AND CAPACITANCE
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design

# SETUP AT THE SLOW CORNER
repair_timing -setup -setup_margin 0.0 -repair_tns 100

global_connect

report_worst_slack -max -digits 3
report_tns -digits 3
write_db build/ulrx/3_4_repair.odb
