source flow/libs.tcl
read_db build/ulrx/3_4_repair.odb

# DETAILED PLACEMENT
# A tie cell beside some cells breaks npc.2, so it keeps one site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_db build/ulrx/3_place.odb
