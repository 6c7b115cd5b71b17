source flow/libs.tcl
read_db build/ulrx/5_4_fill.odb

# VIEWS
# Each corner's extraction is written from this database by flow/extract.tcl in a
# session of its own.
write_db build/ulrx/6_final.odb
write_def build/ulrx/6_final.def
write_verilog build/ulrx/6_final.v
write_verilog -include_pwr_gnd build/ulrx/6_final_pg.v
