source flow/libs.tcl
read_db build/ulrx/2_4_grid.odb

# TAPS
# Every cell lies within 15 um of a tap along both wells: taps 14 um apart, staggered by row.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
global_connect

write_db build/ulrx/2_5_taps.odb
