# Routed timing of a layout on its extraction (extract_corners.tcl) at one corner
# (ROUTED_CORNER) and in one mode (SIGNOFF_MODE). Each corner is timed in a session of its
# own, as sign-off times it, because with both loaded the port budgets' mean clock arrival
# and the generated clock's latency mix the corners. With SIGNOFF_TIMING, the endpoints of
# a sign-off run of the same layout are compared: at the slow corner its
# CORRELATION_COUNT worst setup endpoints, at the fast one its worst hold endpoints, each
# with the flow's slack beside sign-off's.
set corner $::env(ROUTED_CORNER)
define_corners $corner
switch $corner {
  slow { set libraries [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ADDITIONAL_SLOW_LIBS)] }
  fast { set libraries [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(ADDITIONAL_FAST_LIBS)] }
  default { error "report_routed: no libraries for the corner $corner" }
}
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(LAYOUT_DB)

# Extraction, constraints, extraction again
# The port budgets pick their reference registers when the constraints are read, so the
# extraction comes first, as sign-off reads it. Read only after the constraints, it left
# the budgets' reference 30 ps early on release 1.3's base (run 033). The second read
# times the port loads that the constraints set.
read_spef -corner $corner $::env(ROUTED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner $corner $::env(ROUTED_SPEF)
set_propagated_clock [all_clocks]

proc worst_slack {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "report_routed: no $delay path"
  }
  set worst 1e9
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

set report [open $::env(ROUTED_REPORT) w]
foreach {delay kind} {max setup min hold} {
  set line [format "Routed: %s mode, %s corner, worst %s slack %.3f ns" $::env(SIGNOFF_MODE) $corner $kind [worst_slack $delay]]
  puts $line
  puts $report $line
}
foreach delay {max min} {
  with_output_to_variable text {report_checks -path_delay $delay -fields {slew cap fanout} -digits 3}
  puts $report $text
}
close $report

if {![info exists ::env(SIGNOFF_TIMING)] || $::env(SIGNOFF_TIMING) eq ""} {
  exit 0
}

# Sign-off's endpoints
# Each slack line of sign-off's table gives the kind, the check, the slack in ns and the
# endpoint pin. Setup counts register and output checks, hold likewise.
proc signoff_ends {file delay} {
  set input [open $file]
  set ends {}
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $delay} {
      continue
    }
    if {[lindex $fields 2] ni {setup hold output}} {
      continue
    }
    lappend ends [list [lindex $fields 5] [lindex $fields 4]]
  }
  close $input
  if {![llength $ends]} {
    error "report_routed: no $delay slack lines in $file"
  }
  lrange [lsort -real -index 1 $ends] 0 [expr {$::env(CORRELATION_COUNT) - 1}]
}

if {[file exists $::env(CORRELATION_TABLE)]} {
  set table [open $::env(CORRELATION_TABLE) a]
} else {
  set table [open $::env(CORRELATION_TABLE) w]
  puts $table "check\tcorner\tendpoint\tsignoff_ns\tflow_ns\tgap_ns"
}
set worst_gap 0.0
foreach {delay kind} [dict get {slow {max setup} fast {min hold}} $corner] {
  set file [file join $::env(SIGNOFF_TIMING) $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) sta.tsv]
  set largest 0.0
  set count 0
  foreach pair [signoff_ends $file $delay] {
    lassign $pair name signoff
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "report_routed: sign-off's endpoint $name is not in the layout"
    }
    set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "report_routed: no $kind path to $name at the $corner corner"
    }
    set flow [get_property [lindex $ends 0] slack]
    set gap [expr {$flow - $signoff}]
    puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%+.4f" $kind $corner $name $signoff $flow $gap]
    set largest [expr {max($largest, abs($gap))}]
    incr count
  }
  puts [format "Correlation: %s at the %s corner, %d endpoints, largest gap %.3f ns" $kind $corner $count $largest]
  set worst_gap [expr {max($worst_gap, $largest)}]
}
close $table
if {$worst_gap > $::env(CORRELATION_LIMIT)} {
  puts [format "Correlation: FAIL, a gap of %.3f ns exceeds %.3f ns" $worst_gap $::env(CORRELATION_LIMIT)]
  exit 1
}
puts [format "Correlation: PASS, every gap within %.3f ns" $::env(CORRELATION_LIMIT)]
