# LIBERTY
# Placement times and repairs at the slow corner alone. The SRAM has a typical view
# only, which the SDC derates.
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}

set_thread_count $::env(NUM_CORES)
