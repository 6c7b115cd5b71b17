set netlist $::env(ULRX_NETLIST)
set rtl $::env(ULRX_RTL)
file mkdir $::env(ULRX_OUT)

# The lane modules that the netlist holds, or the first ULRX_LANES of them.
set lanes {}
set file [open $netlist]
while {[gets $file text] >= 0} {
  if {[regexp {^module \\ulrx_lane\$ulrx\.g_lane\[([0-9]+)\]\.u_lane } $text -> lane]} {
    lappend lanes $lane
  }
}
close $file
set lanes [lsort -integer $lanes]
if {[info exists ::env(ULRX_LANES)]} {
  set lanes [lrange $lanes 0 [expr {$::env(ULRX_LANES) - 1}]]
}
if {![llength $lanes]} {
  puts "lane_rtl: FAIL, no lane module in $netlist"
  exit 1
}
set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set gate_model [file dirname [info script]]/lane_rtl_clock_gate.v

# NETLIST
# The cells take their functions from the kit's Liberty. The clock gate has no
# function there, so both sides read the same combinational stand-in for it.
yosys read_liberty -ignore_miss_func $library
yosys read_verilog $gate_model
yosys read_verilog $netlist
yosys design -stash netlist

# LANES
set proved 0
set failed {}
foreach lane $lanes {
  yosys design -reset
  yosys read_slang --top ulrx_lane -G INDEX=$lane $rtl/ulrx_lane.sv $rtl/ulrx_code_gen.sv $rtl/ulrx_clock_gate.sv $gate_model
  yosys hierarchy -top ulrx_lane
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys splitnets
  yosys rename ulrx_lane gold
  yosys design -stash gold

  set module "\\ulrx_lane\$ulrx.g_lane\[$lane\].u_lane"
  yosys design -load netlist
  yosys hierarchy -top $module
  yosys setattr -mod -unset keep_hierarchy
  yosys flatten
  yosys opt_clean
  yosys rename $module gate
  yosys design -copy-from gold -as gold gold
  yosys equiv_make gold gate equiv
  yosys hierarchy -top equiv
  yosys equiv_simple -seq 2
  yosys equiv_induct
  set status $::env(ULRX_OUT)/lane_$lane.txt
  yosys tee -q -o $status equiv_status
  set file [open $status]
  set text [read $file]
  close $file
  if {[regexp {Of those cells ([0-9]+) are proven and 0 are unproven} $text -> cells] && $cells > 0} {
    incr proved
    puts "lane_rtl: lane $lane proved, $cells compare points"
  } else {
    lappend failed $lane
    puts "lane_rtl: lane $lane NOT PROVED (see $status)"
  }
}
if {[llength $failed]} {
  puts "lane_rtl: FAIL, $proved of [llength $lanes] lanes proved, not proved: $failed"
  exit 1
}
puts "lane_rtl: PASS, $proved of [llength $lanes] lanes proved"
