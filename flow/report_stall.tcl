# Worst setup paths into and out of pass_stall, at the slow corner in func.
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
set_thread_count $::env(NUM_CORES)
set database [expr {[info exists ::env(ULRX_STALL_DB)] ? $::env(ULRX_STALL_DB) : "build/ulrx/3_place.odb"}]
read_db $database

# A routed database is timed with its propagated tree and the ss SPEF of its sign-off
# run (ULRX_STALL_SPEF), a placed one with ideal clocks and placement estimates.
set spef [expr {[info exists ::env(ULRX_STALL_SPEF)] ? $::env(ULRX_STALL_SPEF) : ""}]
if {$spef ne ""} {
  set ::clock_tree_built 1
}
foreach file {constraints/ulrx_func.sdc constraints/ulrx_common.sdc} {
  read_sdc $file
}
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
  set parasitics "propagated clocks, $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

set out [expr {[info exists ::env(ULRX_STALL_OUT)] ? $::env(ULRX_STALL_OUT) : "build/ulrx/reports/stall.txt"}]
file mkdir [file dirname $out]
set stall [get_nets pass_stall]
set report [open $out w]
puts $report "database $database, func, ss_100C_1v60, $parasitics"
set paths [find_timing_paths -through $stall -path_delay max -group_path_count 1]
foreach path $paths {
  puts $report [format "worst slack through pass_stall %.3f ns, endpoint %s" \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
set stall_flop_input [get_pins {u_pass_seq/pass_stall*/D}]
puts $report [format "worst slack into the stall decision %.3f ns" [get_property $stall_flop_input slack_max]]
close $report
report_checks -through $stall -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format end >> $out
report_checks -through $stall -path_delay max -fields {fanout cap slew} -digits 3 >> $out
report_checks -to $stall_flop_input -path_delay max -fields {fanout cap slew} -digits 3 >> $out
