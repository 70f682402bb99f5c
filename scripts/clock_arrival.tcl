# Sourced by scripts/check_targets.tcl and by the clock skew round of flow/scripts/eco.tcl.

# CLOCK ARRIVAL
# A register's arrival is that of its active edge, midway between the early and the late
# search, in ps from the edge of the clock at its source. The derates are symmetric, so this
# is the arrival without OCV.
proc active_edge {pin} {
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] eq "Reg Clk to Q"} {
      return [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  return rise
}

proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $pin]
  set times {}
  set clock_name ""
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL"} {
      return {}
    }
    if {![regexp {\s(\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock_name mark]} {
      error "no clock in the arrival at [get_full_name $pin]: [$path tag]"
    }
    set waveform [[sta::find_clock $clock_name] waveform]
    set edge_time [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]
    lappend times [expr {([$path arrival] - $edge_time) * 1e12}]
  }
  return [list $clock_name [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]
}
