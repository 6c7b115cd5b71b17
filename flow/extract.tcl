source flow/libs.tcl
read_db $::env(ULRX_ODB)

# OpenRCX rewrites the wires it reads, so this session writes the SPEF only and
# never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ULRX_SPEF)
