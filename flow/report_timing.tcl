# Timing of a placed layout at both corners, with placement wires and ideal clocks
source [file join [file dirname [info script]] load_timing.tcl]
set out $::env(REPORT_DIR)
file mkdir $out

set summary [open $out/summary.txt w]
puts $summary [format "setup WNS %.3f ns, TNS %.1f ns (slow corner)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.3f ns, TNS %.1f ns (both corners; the SRAM inputs need most at the slow one)" [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary "failing setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
close $summary

report_checks -path_delay max -corner slow -group_path_count 200 -format end -digits 3 > $out/setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} -digits 3 > $out/setup_paths.txt
report_checks -path_delay min -corner slow -group_path_count 50 -format end -digits 3 > $out/hold_ends_slow.txt
report_checks -path_delay min -corner fast -group_path_count 50 -format end -digits 3 > $out/hold_ends_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area > $out/area.txt
puts [read [open $out/summary.txt]]
