source flow/libs.tcl
read_db build/ulrx/5_1_grt.odb

# DETAILED ROUTING
# Met5 carries the supply only.
set_routing_layers -signal met1-met4 -clock met1-met4
file mkdir build/ulrx/reports
detailed_route \
  -output_drc build/ulrx/reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -save_guide_updates \
  -verbose 1

# ANTENNAS AFTER ROUTING
# Each round that adds diodes costs another detailed route.
source flow/tie_blockages.tcl
tie_blockages_create
for {set round 0} {$round < 2} {incr round} {
  if {![check_antennas -report_file build/ulrx/reports/route_antennas_$round.txt]} break
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
  detailed_route \
    -output_drc build/ulrx/reports/route_drc.rpt \
    -verbose 1
}
tie_blockages_destroy
check_antennas -report_file build/ulrx/reports/route_antennas.txt

write_db build/ulrx/5_2_route.odb
