source flow/libs.tcl
source flow/scan_cells.tcl
read_db build/ulrx/2_5_taps.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN REPLACEMENT
# Each flip-flop is replaced by its mux-D twin under the same name and nets, with
# SCE on scan_en. SCD stays open until the chains are stitched by placement.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr replaced
}
global_connect
utl::report "Replaced $replaced flip-flops by scan flip-flops"

write_db build/ulrx/2_6_scan.odb
