# ------------------------------------------------------------------
# corner_spef.tcl
# One extraction read for every corner of the session
# ------------------------------------------------------------------
# With several corners loaded, read_spef without -corner left the fast
# corner's delays short of the extraction: on run R34's final top, a
# session of slow and fast read the capture clock of
# u_loader/write_data[22] at 334.0 ps at FF, where a session with the
# fast corner alone and one that read the file for each corner read
# 360.2 and 359.6 ps, and hold from s_axis_tdata[22] at +10.0 ps where
# those read -1.7 and -5.6 ps (sign-off: -10.0). The repair stages
# therefore left hold misses at FF that sign-off found. The corner
# names are those of CORNERS, as the flow reads the Liberty files.
proc read_corner_spef {file} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
  if {[llength $corners] < 2} {
    read_spef $file
    return
  }
  foreach corner $corners {
    read_spef -corner $corner $file
  }
}
