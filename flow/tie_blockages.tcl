# TIE CELL BLOCKAGES AROUND ANTENNA REPAIR
# conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2, so every legalisation
# pads it by one site on each side (set_placement_padding). repair_antennas places
# its diodes without regard to that padding: in route24l the detailed route stage's
# repair put ANTENNA_9760 against sram_tie_14, and the ECO, which locks every cell
# it did not change, then stopped on its padding check (DPL-0011). A hard placement
# blockage of one site on each side of each conb_1 keeps the diodes off, since the
# diode legaliser treats blockages as obstacles (trial t10b: 86 blockages, 154 and
# 27 diodes, no diode against a tie cell). Placement blockages are no routing
# obstruction. They stand only around repair_antennas, and are removed before the
# database is written, so that fill and later legalisations see none.
proc tie_blockages_create {} {
  global tie_blockages tie_blockages_before
  set block [ord::get_db_block]
  set tie_blockages_before [llength [$block getBlockages]]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set tie_blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set box [$inst getBBox]
    lappend tie_blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $site_width}] [$box yMin] [$box xMin] [$box yMax]]
    lappend tie_blockages [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]]
  }
  utl::report "[llength $tie_blockages] placement blockages beside the conb_1 tie cells"
}

proc tie_blockages_destroy {} {
  global tie_blockages tie_blockages_before
  foreach blockage $tie_blockages {
    odb::dbBlockage_destroy $blockage
  }
  utl::report "[llength $tie_blockages] tie cell blockages removed"
  set tie_blockages {}
  # The floorplan's soft blockages over the macro channels stay.
  set left [llength [[ord::get_db_block] getBlockages]]
  if {$left != $tie_blockages_before} {
    utl::error FLW 120 "$left placement blockages after the antenna repair, $tie_blockages_before before it"
  }
}
