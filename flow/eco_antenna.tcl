source flow/libs.tcl
set eco_round $::env(ULRX_ECO_ROUND)
read_db $::env(ULRX_ECO_IN)
file mkdir build/ulrx/reports

# ANTENNAS AFTER THE ECO
# The nets that the ECO routed again, the ones whose diodes it removed among them,
# get the diodes that their new routes need. Each round adds diodes and routes
# again; rerouted long nets can break the rule again. Route24h left two nets over
# after three rounds without a margin, at the south end of the macro channel, one
# of them 3% over (net17586, 413 against 400 on met3): the repair now aims 20%
# under the limit. Route24h-t7d's five rounds found 23, 10, 4, 1 and 1 nets and
# left one (net17653, 518.5 against 400 on met3); each of the last three rounds
# found a different net into u_dl_pipe/dl_out at the south end of the macro
# channel. A sixth round, run on its result, left none. The stage runs up to eight rounds.
# Clock nets keep met3 and met4, as in the ECO session: in route24h the rounds hung
# diodes on upper clock nets that the ECO had routed again, and their reroute on
# the signal layers left the delay cells behind them at up to 1.20 ns of slew at
# ss.
set_routing_layers -signal met1-met4 -clock met3-met4

# DIODE NAMES
# repair_antennas names each new diode ANTENNA_<n> from a count of the diodes
# there are; with the ECO's removed diodes the names have gaps, a new name can
# meet an existing one, and the tool then stopped with a segmentation fault in
# RepairAntennas::setDiodeLoc, here and in the ECO's own session. The diodes are
# therefore renamed ANTENNA_0 onwards, in their present order, before the rounds.
set block [ord::get_db_block]
set diodes {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_[0-9]+$} [$inst getName]]} {
    lappend diodes $inst
  }
}
set index 0
foreach inst $diodes {
  $inst rename eco_antenna_renamed_$index
  incr index
}
set index 0
foreach inst $diodes {
  $inst rename ANTENNA_$index
  incr index
}
utl::report "$index antenna diodes renamed ANTENNA_0 to ANTENNA_[expr {$index - 1}]"
source flow/tie_blockages.tcl
tie_blockages_create
for {set round 0} {$round < 8} {incr round} {
  if {![check_antennas -report_file build/ulrx/reports/eco${eco_round}_antennas_$round.txt]} break
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 20
  detailed_route \
    -output_drc build/ulrx/reports/eco${eco_round}_antenna_drc.rpt \
    -verbose 1
}
tie_blockages_destroy
check_antennas -report_file build/ulrx/reports/eco${eco_round}_antennas.txt

write_db $::env(ULRX_ECO_OUT)
