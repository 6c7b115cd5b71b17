source flow/libs.tcl
read_db build/ulrx/5_4_fill.odb

# VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's min-area patches from the wires.
write_db build/ulrx/6_final.odb
write_def build/ulrx/6_final.def

# EXTRACTION
# OpenRCX with the platform's rules gives the SPEF of the own checks. The hand-off
# extracts at each corner with the PDK's rules, and sign-off with its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef build/ulrx/6_final.spef
write_verilog build/ulrx/6_final.v
write_verilog -include_pwr_gnd build/ulrx/6_final_pg.v
