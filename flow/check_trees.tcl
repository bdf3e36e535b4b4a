# scan_en and the synchronized resets against their settle and release budgets, at the
# slow corner
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  set extracted 1
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) in {extract placement}} {
  set extracted [expr {$::env(PARASITICS) eq "extract"}]
} else {
  error "check_trees: no parasitics named (SPEF_DIR, or PARASITICS=extract or placement)"
}
source [file join [file dirname [info script]] load_timing.tcl]
source [file join [file dirname [info script]] tree_nets.tcl]
set_propagated_clock [all_clocks]
set corner slow

# Every mode holds scan_en by case analysis, so the functional constraints are taken
# with that lifted and scan_en timed from its port budget.
foreach port $::env(SIGNAL_TREE_PORTS) {
  unset_case_analysis [get_ports $port]
}

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

proc latest {pins property} {
  set worst ""
  foreach pin $pins {
    set time [get_property $pin $property]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "check_trees: no arrival at [get_full_name $pin] in the $::corner corner"
    }
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  return $worst
}

# Drivers that the extraction left without parasitics
set unannotated {}
if {$extracted} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    error "check_trees: no count of unannotated drivers in the annotation report"
  }
  foreach line [split $text \n] {
    if {[string match " *" $line]} {
      dict set unannotated [string trim $line] 1
    }
  }
}

set trees [concat $::env(SIGNAL_TREE_PORTS) $::env(SIGNAL_TREE_SYNCHRONIZERS)]
puts [format "%-14s %6s %6s %6s %7s %10s %10s %9s %9s" tree sinks cells depth fanout "latest ns" "budget ns" "slew ns" "slack ns"]
foreach name $trees {
  lassign [tree_source $name] source start
  set walk [tree_walk $source]
  set sinks [lmap iterm [dict get $walk sinks] {sta::db_to_sta_pin $iterm}]
  if {![llength $sinks]} {
    error "check_trees: no loads behind $name"
  }
  if {[dict get $walk inverted]} {
    fail "$name reaches [dict get $walk inverted] loads inverted"
  }

  # scan_en changes both ways and counts from its port. A reset is released by a rising
  # edge and counts from the clock edge at its synchronizer.
  if {[string match *BTerm* $start]} {
    set reference [latest [get_ports [$start getName]] arrival_max]
    set arrival [expr {[latest $sinks arrival_max] - $reference}]
  } else {
    set reference [latest [list [sta::db_to_sta_pin $start]] arrival_max_rise]
    set arrival [expr {[latest $sinks arrival_max_rise] - $reference}]
  }

  set slew 0.0
  set bare {}
  foreach net [dict get $walk nets] {
    foreach iterm [$net getITerms] {
      set pin [sta::db_to_sta_pin $iterm]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      if {[$iterm isOutputSignal] && [dict exists $unannotated [get_full_name $pin]]} {
        lappend bare [$net getName]
      }
    }
  }
  if {[llength $bare]} {
    fail "$name has [llength $bare] nets without extracted parasitics, [lindex $bare 0] first"
  }

  # Worst setup slack at a scan enable, recovery slack at a reset pin
  set slack ""
  foreach pin $sinks {
    set margin [get_property $pin slack_max]
    if {![string is double -strict $margin] || abs($margin) > 1e6} {
      error "check_trees: no timing check at [get_full_name $pin] in the $corner corner"
    }
    if {$slack eq "" || $margin < $slack} {
      set slack $margin
    }
  }

  set budget [dict get $::env(CHECK_TREE_SETTLE) $name]
  puts [format "%-14s %6d %6d %6d %7d %10.3f %10.3f %9.3f %9.3f" $name [llength $sinks] \
    [llength [dict get $walk cells]] [dict get $walk depth] [dict get $walk fanout] $arrival $budget $slew $slack]
  if {$arrival > $budget} {
    fail [format "%s reaches its last load %.3f ns after its start, over its budget of %.3f ns" $name $arrival $budget]
  }
  if {$slew > $::env(CHECK_TREE_TRANSITION)} {
    fail [format "%s has a transition of %.3f ns, over %.3f" $name $slew $::env(CHECK_TREE_TRANSITION)]
  }
  if {[dict get $walk depth] > $::env(CHECK_TREE_DEPTH)} {
    fail "$name is [dict get $walk depth] cells deep, over $::env(CHECK_TREE_DEPTH)"
  }
  if {$slack < 0.0} {
    fail [format "%s misses a load's setup or recovery by %.3f ns" $name [expr {-$slack}]]
  }
  if {[dict get $walk fanout] > $::env(CHECK_TREE_FANOUT)} {
    fail "$name drives [dict get $walk fanout] loads from one net, over $::env(CHECK_TREE_FANOUT)"
  }
}

if {$failures} {
  puts "Tree check: $failures failures"
  exit 1
}
puts "Tree check: passed"
