source flow/libs.tcl
read_db build/ulrx/5_3_split.odb

# FILL
# Decap cells first, then plain fill in what is left.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db build/ulrx/5_4_fill.odb
