# Setup and transition of the ECO's layout at the slow corner, after the hold repair

source [file join [file dirname [info script]] eco_corner.tcl]

set setup [sta::worst_slack -max]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts [format "ECO: slow corner, checked: setup WNS %.3f ns, hold WNS %.3f ns, %d slew, capacitance and fanout violations" \
  $setup [sta::worst_slack -min] $electrical]
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $::env(ECO_REPORTS)/eco_setup_slow.rpt
if {$setup < 0} {
  error "eco: setup fails at the slow corner after the hold repair (WNS $setup ns)"
}
if {$electrical > 0} {
  error "eco: $electrical slew, capacitance or fanout violations at the slow corner after the hold repair"
}

write_sdc $::env(ECO_SDC_OUT)
