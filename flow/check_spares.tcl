# Spare cells of a layout against their list: names, masters and places
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set list [open $::env(SPARE_LIST)]
set header [gets $list]
if {$header ne "name\tmaster\tgroup\tx_um\ty_um\tclock"} {
  error "check_spares: $::env(SPARE_LIST) has no spare list header"
}
set fixed [expr {$::env(SPARE_STAGE) eq "fixed"}]
set listed [dict create]
set faults {}
set count 0
while {[gets $list line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "check_spares: unparsed line in $::env(SPARE_LIST): $line"
  }
  lassign $fields name master group x y clock
  dict set listed $name 1
  incr count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "$name is [[$inst getMaster] getName], not $master"
  }
  lassign [$inst getLocation] at_x at_y
  if {abs($at_x - round($x * $dbu)) > 0 || abs($at_y - round($y * $dbu)) > 0} {
    lappend faults [format "%s moved from %.3f %.3f to %.3f %.3f" $name $x $y [expr {$at_x / double($dbu)}] [expr {$at_y / double($dbu)}]]
  }
  if {$fixed && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
    lappend faults "$name is not dont_touch"
  }
}
close $list
if {$count == 0} {
  error "check_spares: $::env(SPARE_LIST) lists no spare cells"
}

# Spare names that the list does not hold
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_NAMES) [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    lappend faults "[$inst getName] is not in the list"
  }
}

foreach fault [lrange $faults 0 19] {
  puts "Spares: FAIL $fault"
}
if {[llength $faults]} {
  puts "Spares: FAIL [llength $faults] faults among $count spare cells in $::env(LAYOUT_DB)"
  exit 1
}
puts "Spares: $count spare cells in place, with their masters, in $::env(LAYOUT_DB)"
