source flow/libs.tcl
read_db build/ulrx/5_3_eco_route.odb
file mkdir build/ulrx/reports

# ANTENNAS AFTER THE ECO
# The nets that the ECO routed again, the ones whose diodes it removed among them,
# get the diodes that their new routes need. Each round adds diodes and routes
# again; rerouted long nets can break the rule again, hence up to three rounds.
set_routing_layers -signal met1-met4 -clock met1-met4
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file build/ulrx/reports/eco_antennas_$round.txt]} break
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
  detailed_route \
    -output_drc build/ulrx/reports/eco_antenna_drc.rpt \
    -verbose 1
}
check_antennas -report_file build/ulrx/reports/eco_antennas.txt

write_db build/ulrx/5_3_eco.odb
