# Worst setup paths into and out of pass_stall, at the slow corner in func.
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
set_thread_count $::env(NUM_CORES)
set database [expr {[info exists ::env(ULRX_STALL_DB)] ? $::env(ULRX_STALL_DB) : "build/ulrx/3_place.odb"}]
read_db $database
foreach file {constraints/ulrx_func.sdc constraints/ulrx_common.sdc} {
  read_sdc $file
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir build/ulrx/reports
set out build/ulrx/reports/stall.txt
set stall [get_nets pass_stall]
set report [open $out w]
puts $report "database $database, func, ss_100C_1v60, placement parasitics"
set paths [find_timing_paths -through $stall -path_delay max -group_path_count 1]
foreach path $paths {
  puts $report [format "worst slack through pass_stall %.3f ns, endpoint %s" \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
close $report
report_checks -through $stall -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format end >> $out
report_checks -through $stall -path_delay max -fields {fanout cap slew} -digits 3 >> $out
