read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
source flow/libs.tcl
source flow/scan_cells.tcl
read_verilog build/ulrx/1_synth.v
link_design ulrx

set db [ord::get_db]
set block [ord::get_db_block]
set sram_master [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# AREA TO PLACE
# Cells are counted as they will stand after scan replacement.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# CORE AT RTL FREEZE
# The outline is fixed at the freeze (doc/plan.rst, "Outline at RTL freeze"): 46%
# of the core at an aspect of 1.2 for the placed area of the frozen RTL. The areas
# above are reported only, so that a drift of the netlist shows in the log.
set core_width 2786.22
set core_height 2322.88
set core_area [expr {$core_width * $core_height}]

# CHANNELS
# Least widths from pin access. A read channel holds the read registers of two
# macro rows (two rows of cells each) and carries 128 read data bits east on met1
# and met3. The write channel carries both sets' write data, mask and low address
# bits (about 84 nets), an outer channel half of that.
set read_channel 100.0
set write_channel 70.0
set outer_channel 50.0
set west_strip 180.0
set dl_channel 140.0
set east_least 400.0
set least_height [expr {4 * $sram_height + 2 * $read_channel + $write_channel + 2 * $outer_channel}]
set least_width [expr {$west_strip + 2 * $sram_width + $dl_channel + $east_least}]
if {$core_height < $least_height || $core_width < $least_width} {
  utl::error FLW 1 [format "Core %.2f x %.2f um is under the least %.2f x %.2f um of the macro stack" \
    $core_width $core_height $least_width $least_height]
}

# Height beyond the least stack goes to the channels in proportion to their need.
set spare [expr {$core_height - $least_height}]
set scale [expr {1.0 + $spare / (2 * $read_channel + $write_channel + 2 * $outer_channel)}]
set read_channel [expr {$read_channel * $scale}]
set write_channel [expr {$write_channel * $scale}]
set outer_channel [expr {$outer_channel * $scale}]

# OUTLINE ON THE SITE GRID
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  utl::error FLW 2 "Core outline off the site grid"
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

foreach {name value} [list west_strip $west_strip dl_channel $dl_channel read_channel $read_channel \
                        write_channel $write_channel outer_channel $outer_channel] {
  odb::dbDoubleProperty_create $block ulrx_$name $value
}

utl::report [format "Core %.2f x %.2f um (aspect %.2f), macros %.3f mm2, cells %.3f mm2 (%.1f%% of the core)" \
  $core_width $core_height [expr {$core_width / $core_height}] [expr {$macro_area / 1e6}] [expr {$cell_area / 1e6}] \
  [expr {100.0 * ($macro_area + $cell_area) / $core_area}]]
utl::report [format "Channels: outer %.1f, read %.1f, write %.1f, downlink %.1f, west strip %.1f um" \
  $outer_channel $read_channel $write_channel $dl_channel $west_strip]

write_db build/ulrx/2_1_floorplan.odb
