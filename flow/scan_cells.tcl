# MUX-D SCAN TWINS
# Each plain flip-flop maps to the scan flop with the same reset, set, outputs and drive.
set scan_twin {}
foreach {plain scan} {
  dfxtp sdfxtp  dfxbp sdfxbp  dfrtp sdfrtp  dfrbp sdfrbp  dfrtn sdfrtn
  dfstp sdfstp  dfsbp sdfsbp  dfbbp sdfbbp  dfbbn sdfbbn  edfxtp sedfxtp
} {
  foreach drive {1 2 4} {
    dict set scan_twin sky130_fd_sc_hd__${plain}_$drive sky130_fd_sc_hd__${scan}_$drive
  }
}
