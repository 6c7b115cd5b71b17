source flow/libs.tcl
read_db $::env(ULRX_ODB)

# RC EXTRACTION AT ONE CORNER
# The kit's OpenRCX rules of the corner (max for ss, nom for tt, min for ff), and
# the via resistances of the kit's nominal technology LEF: the platform's LEF gives
# the cut layers none, and route24g's ECO stage, which extracted with the
# platform's single rule file and no via resistance, read +0.113 ns of setup at ss
# where sign-off read -0.218 ns, and -0.118 ns of hold at ff where sign-off read
# +0.021 ns.
set tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set tech [ord::get_db_tech]
set layer ""
set cuts 0
set file [open $tech_lef]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne ""} {
    set db_layer [$tech findLayer $layer]
    if {$db_layer eq "NULL" || [$db_layer getType] ne "CUT"} {
      utl::error FLW 80 "resistance of $layer in $tech_lef names no cut layer"
    }
    $db_layer setResistance $ohms
    utl::report "Via resistance of $layer: $ohms ohm"
    incr cuts
  }
}
close $file
if {$cuts != 5} {
  utl::error FLW 81 "$cuts cut layers with a resistance in $tech_lef, 5 expected"
}

# OpenRCX rewrites the wires it reads, so this session writes the SPEF only and
# never the database.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(ULRX_RC).calibre
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(ULRX_SPEF)
