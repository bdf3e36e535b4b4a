# CI checks of the flow through global placement
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# Queries that match nothing
# Each object query of the constraints is wrapped, so that one that finds nothing is a
# failure here and not only a warning.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::original_$query
  proc $query {args} [format {
    set result [::original_%1$s {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "%1$s $args"
    }
    return $result
  } $query]
}
source [file join [file dirname [info script]] load_timing.tcl]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::original_$query $query
}
foreach query $::empty_queries {
  fail "constraint matches nothing: $query"
}

# Unconstrained endpoints
set report [file join $::env(CHECK_DIR) unconstrained.txt]
file mkdir $::env(CHECK_DIR)
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
  fail "timing set-up: [lindex [split $text \n] 0] (see $report)"
}

# Macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set ob [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$ob xMax] && [$ob xMin] < [$box xMax]
        && [$box yMin] < [$ob yMax] && [$ob yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "Checked [llength $macros] macros"

# Supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

if {[llength $failures]} {
  puts "CI checks: [llength $failures] failures"
  exit 1
}
puts "CI checks: all passed"
