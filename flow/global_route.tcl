source flow/corners.tcl
read_db build/ulrx/4_cts.odb
set ::clock_tree_built 1
foreach file {constraints/ulrx_flow.sdc constraints/ulrx_common.sdc} {
  read_sdc $file
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# LAYERS
# Signals and the clock stay on met1 to met4. With reductions of 0.5 on met1 and
# 0.35 on met2 the router still had overflow after 50 iterations, so every layer
# keeps the platform's 0.2, with which placement's trial routing had none.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1-met4 0.2

file mkdir build/ulrx/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file build/ulrx/reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The slew and capacitance margins cover the router's detours. With 20% margins,
# route24e still ended with 1,004 pins over 0.75 ns at ss, most between 0.75 and
# 1.1 ns, on nets that later took antenna diodes; hence 40%, and a second pass
# after the diodes below. The hold margin covers what routing took from hold in
# route24e (0.05 ns at ff, from +0.029 to -0.020 ns), at ss, tt and ff.
estimate_parasitics -global_routing
report_corners
repair_design -slew_margin 40 -cap_margin 30
repair_timing -setup -setup_margin 0.03 -repair_tns 100
repair_timing -hold -hold_margin 0.1

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/ulrx/reports/congestion_repair.rpt
global_connect

# ANTENNAS
# The SRAM's run-time LEF gives its inputs a gate area, so nets into the macros
# are repaired too. The margin leaves room for the detailed router's detours.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
global_connect

# REPAIR WITH THE DIODES
# The diodes load the nets that the repair above saw without them. This pass
# buffered one long select net of the peak table with a chain of twelve clkbuf_2
# and took ss setup to -1.601 ns (run route24f's first global route), so setup and
# hold are repaired again after it, and the nets that it rerouted get diodes.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 40 -cap_margin 30
repair_timing -setup -setup_margin 0.03 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file build/ulrx/reports/congestion_diodes.rpt
global_connect
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30
global_connect

# LAST TIMING REPAIR
# The diodes of the last round, clock nets among them, left ff hold at -0.029 ns
# and ss setup at +0.009 ns (route24f's second global route), so setup and hold are
# repaired once more after every diode is in.
global_route -start_incremental
estimate_parasitics -global_routing
report_corners
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file build/ulrx/reports/congestion_last.rpt
global_connect
check_placement -verbose
check_antennas -report_file build/ulrx/reports/grt_antennas.txt

estimate_parasitics -global_routing
report_corners
report_tns -digits 3
report_design_area

write_db build/ulrx/5_1_grt.odb
write_guides build/ulrx/5_1_grt.guide
