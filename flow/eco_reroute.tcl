# STUCK ROUTES, IN A SESSION OF THEIR OWN
# An incremental detailed route on the routed database can stop with violations
# that its own iterations do not reduce: on route24j's ECO it held 1,691 (1,544
# shorts, 1,084 of them at the macro channel's south end), and on route24k's 620
# shorts along long rerouted nets (two upper clock nets on met3 and met4, data
# repeater nets). Routed again in the same session from fresh global routes, three
# times, route24k's stayed at exactly 620. In a session of its own, which reads
# the database and nothing else, the 465 nets named in route24j's violations were
# routed again from fresh global routes and reached 0 violations in 14 iterations.
# This stage does that: it reads the routed database (ULRX_ECO_IN) and the route's
# violation report (ULRX_DRC); with no violation it writes nothing; otherwise each
# net named in a violation is marked as changed for the global router (a diode_2
# created on it and removed at once), its wires are removed, and the global and
# detailed routes run again. The result (ULRX_ECO_OUT) and its own report
# (ULRX_DRC, rewritten) go to the next stage.
source flow/libs.tcl
set report $::env(ULRX_DRC)
if {![file isfile $report]} {
  utl::error FLW 46 "no route report $report"
}
set nets {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {![regexp {srcs:(.*)$} $line -> sources]} continue
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      dict set nets $name 1
    }
  }
}
close $file
if {![dict size $nets]} {
  utl::report "No violation in $report: the routed database is kept as it is"
  exit
}
read_db $::env(ULRX_ECO_IN)
set block [ord::get_db_block]
# The layers of the ECO's incremental route (flow/eco_setup.tcl).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -start_incremental
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set marked 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set marker [odb::dbInst_create $block $diode_master eco_reroute_mark]
  [$marker findITerm DIODE] connect $net
  odb::dbInst_destroy $marker
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr marked
}
utl::report "$marked nets named in the violations of $report routed again from fresh global routes"
global_route -end_incremental
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
detailed_route -output_drc $report -verbose 1
write_db $::env(ULRX_ECO_OUT)
