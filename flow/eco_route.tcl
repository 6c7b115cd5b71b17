# ECO REPAIRS
# The session's start (database, extracted parasitics, the pins of every net and
# the incremental global route's start) is flow/eco_setup.tcl; the placement and
# route of what changed, and the database written, are flow/eco_finish.tcl.
source flow/eco_setup.tcl
# USEFUL SKEW AT THE STALL FLOP
# The stall decision's input path (peak unit, decision FIFO and sequencer, about
# 1.5 mm) binds, and the tree clocks the flop about 0.5 ns before the registers
# that launch it. Its output paths keep over 4 ns, so where its input has under
# 0.05 ns at ss a delay cell (about 0.42 ns at ss) on its clock pin moves that
# margin to the input.
set stall_clock [get_pins {u_pass_seq/pass_stall$_DFF_PN0_/CLK}]
set stall_input [get_pins {u_pass_seq/pass_stall$_DFF_PN0_/D}]
if {[llength $stall_clock] != 1 || [llength $stall_input] != 1} {
  utl::error FLW 70 "stall flop pins not found"
}
set stall_slack [get_property $stall_input slack_max]
utl::report "Stall flop input: setup slack $stall_slack ns"
if {$stall_slack < 0.05} {
  set stall_flop [$block findInst {u_pass_seq/pass_stall$_DFF_PN0_}]
  lassign [$stall_flop getLocation] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s15_1 -load_pins $stall_clock -buffer_name stall_clock_delay \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# CLOCK DELAY CELLS ON LONG WIRES
# The tree step balances a leaf with a delay cell that drives its leaf buffer. Where
# legalisation put the two far apart, the delay cell drives the long wire itself:
# on route24g, clkdelay_38419057 (clkdlybuf4s15_1) took 0.953 ns at ss with 0.78 ns
# of output slew, and the downlink stage registers behind it arrived 0.87 ns after
# the mean of the registers on port paths, against sign-off's 0.5 ns. A clock delay
# cell with more than 0.4 ns of output slew at ss becomes a clkbuf_2, which drives
# such a wire in about a third of the time; of the 345 delay cells in route24g's
# tree, one was over that slew.
set clock_swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__clkdlybuf4s* $master] && ![string match sky130_fd_sc_hd__dlygate* $master]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set slew [get_property [get_pins "[$inst getName]/X"] slew_max]
  if {$slew <= 0.4} continue
  utl::report [format "Clock delay cell %s (%s) drives %.3f ns of slew: now a clkbuf_2" [$inst getName] $master $slew]
  replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__clkbuf_2
  incr clock_swaps
}
utl::report "$clock_swaps clock delay cells swapped"

# CLOCK NETS ON THE UPPER LAYERS
# The tree step times every clock wire on met3 (set_wire_rc -clock -layer met3),
# and the global route stage lays 75 to 92% of the tree on met1 and met2, with 5.7
# times met3's resistance (runs/clock_tree.rst). On route24h's routed database two
# upper nets of the tree break the slew limit for that reason:
# clknet_6_32_0_clk_regs, 3.3 kohm of wire from its clkbuf_16 to seven leaf buffers
# up to 1.4 mm away (0.84 to 0.99 ns at their inputs at ss), and
# clknet_6_15_0_clk_regs (1.17 ns at the delay cells it feeds). A clock net with a
# load over 0.70 ns at ss is routed again here on met3 and met4, the layers that
# the tree step assumed.
#
# Three things decide whether that happens, each seen on route24h's database:
# * The global router applies its clock layers to clock nets that drive no
#   register (a leaf net is routed as a signal), so the lane leaves whose sinks
#   are over 150 ps at tt stay on the signal layers, whatever is set here.
# * It routes again only the nets that it has seen change. Taking a driver off its
#   net and putting it back, or moving it by one site, is not seen (rerouting 0
#   nets); a cell that leaves the net is. Without that, the detailed router takes the old guides
#   and lays the same wires, which is why the reroutes of route24g-e1 and route24h
#   changed nothing. Each net is therefore given a diode_2 that is removed at
#   once, after the diodes below.
# * The antenna stage (flow/eco_antenna.tcl) keeps met3 and met4 for clock nets,
#   or its reroutes take them back to met1 and met2, as in route24h.
# Two trials on route24h's database were dropped: moving the leaf drivers to the
# middle of their sinks (route24h-t7) made clock-pin slew worse (219 ps at tt, 36
# pins), since the delay cells that feed those drivers then drove longer wires (up
# to 1.16 ns at ss); and a clkbuf repeater halfway along each of the two upper nets
# (route24h-t7, as a buf_8) left the repeaters' own nets on met1 and met2 at 2.2
# kohm; why the router did not give them the clock layers was not found.
set clock_reroute {}
if {$round == 1} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    lassign [slow_loads $net 0.70] driver far worst
    if {$driver ne "" && [llength $far] > 0} {
      lappend clock_reroute $net
    }
  }
}
utl::report "[llength $clock_reroute] clock nets to route again on met3 and met4"
foreach net $clock_reroute {
  set box [$net getTermBBox]
  utl::report [format "  %s: %d pins over %.0f um" [$net getName] [llength [$net getITerms]] \
    [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]]
}

# ANTENNA DIODES ON NETS OVER THE SLEW LIMIT
# On route24g, 25 of the 35 nets over the slew limit carried 23 antenna diodes and
# one load each, at the south end of the macro channel: the diodes had been hung on
# a long net that a later repair split with a fanout buffer, and they stayed on the
# short part behind it. There the incremental route of the repaired nets did not
# converge (3,075 violations after four iterations of this stage, 3,300 after ten
# before, nearly all met1 and met2 shorts in that corner, among the diode nets and
# their neighbours). The diodes of every net over 90% of the slew limit at any corner
# are therefore removed before the repair; the net is routed again, and the
# antenna rounds after the detailed route give it the diodes that its new route
# needs.
set diode_nets 0
set diodes_removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set diodes {}
  set worst 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__diode* [[$inst getMaster] getName]]} {
      lappend diodes $inst
    }
  }
  if {[llength $diodes] == 0} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= 0.675} continue
  foreach inst $diodes {
    odb::dbInst_destroy $inst
  }
  incr diode_nets
  incr diodes_removed [llength $diodes]
}
utl::report "$diodes_removed antenna diodes removed from $diode_nets nets over 90% of the slew limit"

# The clock nets above are marked as changed for the global router.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
foreach net $clock_reroute {
  set marker [odb::dbInst_create $block $diode_master eco_reroute_mark]
  [$marker findITerm DIODE] connect $net
  odb::dbInst_destroy $marker
}

# REPAIR ON EXTRACTED WIRES
# Slew and capacitance first, with the margin that the router's changes ate, then
# setup with 0.10 ns of margin by sizing cells up in place (SETUP BY SIZING IN
# PLACE in flow/eco_setup.tcl: on route24j this stage's repair_timing, free to add
# buffers and clones whose nets it could not time, read +0.113 ns at ss after it,
# and the antenna rounds ended at -1.084 ns), then hold at every corner in both
# modes, since the flow SDC leaves the scan enable free. Hold takes no margin:
# this view, with the scan enable free, read -0.046 ns at tt on route24g where
# sign-off's modes read +0.021 ns, and each hold buffer is one more cell for the
# incremental route.
#
# Delay cells are kept out of the slew and setup repairs. On route24g, 25 of the 35
# nets over the slew limit were driven by a clkdlybuf4s15_1 that repair had put in
# as a fanout buffer: the antenna repair had hung 23 diodes on a net of one load,
# the flow SDC's fanout limit of 24 counted them, and the buffer it took (the
# weakest in area) then drove the diodes. A first try of this stage, with delay
# cells free, put ten more of them in the same way at the south end of the macro
# channel, where the router then held 3,972 violations after three iterations.
# Sign-off counts fanout without antenna diodes, so this stage does too: the
# limit is lifted here after a count of the nets that are over it without their
# diodes, which must be none. The spares' tie nets (62 inputs each, tied low by
# one conb_1 and never switching) are left out of the count, as sign-off's
# electrical group passes them.
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]
set_dont_use $delay_cells
set over_fanout 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set tied 1
    }
  }
  if {$tied} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sky130_fd_sc_hd__diode* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  if {$loads > 24} {
    utl::report "[$net getName]: $loads loads without diodes, over the fanout limit of 24"
    incr over_fanout
  }
}
utl::report "$over_fanout nets over the fanout limit without their diodes"
if {$over_fanout == 0} {
  set_max_fanout 1000 [current_design]
}
repair_design -slew_margin 10 -cap_margin 10

# The buffers that the slew repair adds drive new nets that this session cannot
# time: they have no extracted wires and no estimate (EST-0027), so the repair sees
# them unloaded and picks the weakest cell. On route24g-e1 it put four clkbuf_1 on
# SRAM pin nets, and after routing they drove 143 to 237 fF at 2.6 to 4.4 ns of
# slew at ss. As a buf_8, on route24g-e3, capacitance passed and the worst of those
# nets went from 4.383 to 0.762 ns at ss (u_res3/place14315/A), and on route24h-t7
# to 0.757 ns, still over the limit; each buffer that the slew repair added
# therefore becomes a buf_16, the largest.
set buf16 [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set sized_up 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} continue
  if {![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} continue
  $inst swapMaster $buf16
  incr sized_up
}
utl::report "$sized_up buffers of the slew repair made buf_16"

# LONG DATA WIRES
# On route24h the repair left six data nets at 0.76 to 0.82 ns at ss that this
# session reads over the limit too: each a long-wire buf_16 of the global route
# stage driving 880 to 1,150 um to one or two loads (u_regs/wire18272 to
# u_regs/place16688, wire18181 to fanout21160 and fanout21161). The driver is the
# largest buffer, and the repair, which sizes wires by the estimate's layer rather
# than by the routed one, adds no repeater. A data net that the repairs above left
# as it was, with a load over 0.70 ns at ss, gets a buf_8 halfway between its
# driver and the middle of its loads over 0.6 ns.
set long_data_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} continue
  lassign [slow_loads $net 0.6] driver far worst
  if {$driver ne "" && $worst > 0.70 && [llength $far] > 0} {
    lappend long_data_nets [list $net $driver $far $worst]
  }
}
set data_repeaters 0
foreach entry $long_data_nets {
  lassign $entry net driver far worst
  set name wire_repeater_$data_repeaters
  lassign [insert_repeater $driver $far sky130_fd_sc_hd__buf_8 $name] x y
  utl::report [format "%s: %d of its loads up to %.3f ns at ss now behind %s at (%.0f, %.0f) um" \
    [$net getName] [llength $far] $worst $name $x $y]
  incr data_repeaters
}
utl::report "$data_repeaters data repeaters added"
report_check_types -max_slew -max_capacitance -violators > build/ulrx/reports/eco${round}_electrical_after.rpt
row_index
size_for_setup 0.10
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.0

source flow/eco_finish.tcl
