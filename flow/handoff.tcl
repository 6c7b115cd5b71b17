set step $::env(ULRX_HANDOFF_STEP)
set database $::env(ULRX_HANDOFF_DB)
set out $::env(ULRX_HANDOFF_OUT)

# CORNERS
# Each library corner is timed with the extraction corner that sign-off pairs with
# it: ss with maximum RC, tt with nominal and ff with minimum. The SRAM has a
# typical view only, so every corner reads it, and the SDC derates it.
set corner [expr {[info exists ::env(ULRX_CORNER)] ? $::env(ULRX_CORNER) : "ss"}]
switch $corner {
  ss {
    set corner_name ss_100C_1v60
    set libraries $::env(SLOW_LIB_FILES)
    set rc max
  }
  tt {
    set corner_name tt_025C_1v80
    set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
                     {*}$::env(ADDITIONAL_LIBS)]
    set rc nom
  }
  ff {
    set corner_name ff_n40C_1v95
    set libraries $::env(FAST_LIB_FILES)
    set rc min
  }
  default {
    utl::error FLW 80 "unknown corner $corner"
  }
}
set spef_dir [file dirname $out]
set spef $spef_dir/ulrx_$rc.spef

set_thread_count $::env(NUM_CORES)

# SPEF
# The extraction of the own checks and the ECO stage, with the PDK's rules of this
# corner and its via resistances.
if {$step eq "spef"} {
  set ::env(ULRX_ODB) $database
  set ::env(ULRX_RC) $rc
  set ::env(ULRX_SPEF) $out
  source flow/extract.tcl
  exit
}

# LEF ABSTRACT
# Every layer that the block uses is blocked over the whole outline: signals fill
# met1 to met4 and the supply straps cross the block on met5.
if {$step eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $out
  exit
}

# TIMING SESSION
# One library corner and one mode a session. With several corners loaded,
# write_timing_model gives the fast model the slow clock-to-output, which would
# hide hold misses at the chip level. The SPEF is read ahead of the SDC, so that
# its port budgets count from the mean clock arrival of the routed tree.
foreach file $libraries {
  read_liberty $file
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
foreach file $::env(ULRX_HANDOFF_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# MODE SDC
# Written back as OpenSTA holds it, so the copy stands without the sign-off
# helper that resolves the port budgets' reference pins.
if {$step eq "sdc"} {
  write_sdc -no_timestamp -digits 4 $out
  exit
}

# LIBERTY
if {$step eq "liberty"} {
  write_timing_model -library_name ulrx_$::env(ULRX_MODE)_$corner_name -cell_name ulrx $out
  exit
}

utl::error FLW 81 "unknown step $step"
