source flow/libs.tcl
read_db build/ulrx/2_3_pins.odb

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# met1 rails, met4 straps over the logic areas, met5 straps across the whole block.
# The supply pins are the met5 strap ends on the west and east edges.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM SUPPLIES
# Each macro's vccd1 and vssd1 stripes run on met4 and take the met5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -halo {4 4 4 4} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# SUPPLY PINS
# pdngen makes each met5 strap a pin along its whole length. Only the strap ends
# on the west and east edges stay pins, where the chip's grid joins the block.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set ends {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getDX] < 10 * [$box getDY]} {
        lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach end $ends {
    lassign $end layer x0 y0 x1 y1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }
  utl::report "$name: [llength $ends] pins at the strap ends"
}

write_db build/ulrx/2_4_grid.odb
