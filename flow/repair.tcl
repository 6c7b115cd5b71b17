source flow/libs.tcl
read_db build/ulrx/3_3_spares.odb
foreach file {constraints/ulrx_flow.sdc constraints/ulrx_common.sdc} {
  read_sdc $file
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAM PIN BUFFERS
# Each address and write-mask pin gets a buffer 6 um from it, outside the keep-out,
# so that its slew stays well inside the SDC's limit at ss.
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set offset 6.0
    if {abs($x - [ord::dbu_to_microns [$box xMin]]) < 2} {
      set x [expr {$x - $offset}]
    } elseif {abs($x - [ord::dbu_to_microns [$box xMax]]) < 2} {
      set x [expr {$x + $offset}]
    } elseif {abs($y - [ord::dbu_to_microns [$box yMin]]) < 2} {
      set y [expr {$y - $offset}]
    } else {
      set y [expr {$y + $offset}]
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $pin -location [list $x $y] \
                  -buffer_name sram_pin_buffer_$buffered]
    incr buffered
  }
}
utl::report "Inserted $buffered buffers beside SRAM address and mask pins"
foreach inst [$block getInsts] {
  if {[string match sram_pin_buffer_* [$inst getName]]} {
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
