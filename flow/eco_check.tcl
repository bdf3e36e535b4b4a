# Setup and transition of the ECO's layout at the slow corner, and hold at the fast one,
# after the last repair

source [file join [file dirname [info script]] eco_corner.tcl]

if {$::env(ECO_CORNER) eq "fast"} {
  # Hold at the fast corner
  set hold [sta::worst_slack -min]
  puts [format "ECO: fast corner, checked: hold WNS %.3f ns" $hold]
  if {$hold < 0} {
    error "eco: hold fails at the fast corner after the last transition repair (WNS $hold ns)"
  }
} else {
  # Setup and transition at the slow corner
  set setup [sta::worst_slack -max]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts [format "ECO: slow corner, checked: setup WNS %.3f ns, hold WNS %.3f ns, %d slew, capacitance and fanout violations" \
    $setup [sta::worst_slack -min] $electrical]
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $::env(ECO_REPORTS)/eco_setup_slow.rpt
  if {$setup < 0} {
    error "eco: setup fails at the slow corner after the last repair (WNS $setup ns)"
  }
  if {$electrical > 0} {
    error "eco: $electrical slew, capacitance or fanout violations at the slow corner after the last repair"
  }

  write_sdc $::env(ECO_SDC_OUT)
}
