# LIBERTY BY CORNER
# Repair after the tree sees ss, tt and ff together. The SRAM's typical view serves
# every corner, and the SDC derates it.
define_corners slow typical fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(TYPICAL_LIB_FILES) {
  read_liberty -corner typical $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}

set_thread_count $::env(NUM_CORES)

proc report_corners {} {
  foreach name {slow typical fast} {
    set scene [sta::find_scene $name]
    utl::report "$name: setup WNS [sta::format_time [sta::worst_slack_scene $scene max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_scene $scene min] 3] ns"
  }
}
