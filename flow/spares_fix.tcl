# Spare cells fixed where the legalizer put them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [open $::env(RESULTS_DIR)/spares_plan.tsv]
gets $plan
set list [open $::env(RESULTS_DIR)/spares.tsv w]
puts $list "name\tmaster\tgroup\tx_um\ty_um\tclock"
set centres [dict create]
set count 0
while {[gets $plan line] >= 0} {
  lassign [split $line \t] name master group x y clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares_fix: $name is gone"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "spares_fix: $name is now [[$inst getMaster] getName], not $master"
  }
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts $list [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $master $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock]
  dict lappend centres $group [list $x $y]
  incr count
}
close $plan
close $list

# Distance from each register to the nearest group
set groups {}
dict for {group places} $centres {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  lappend groups [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}] $group]
}
set farthest 0
set farthest_name ""
set total 0.0
set registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach group $groups {
    set distance [expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set total [expr {$total + $nearest}]
  incr registers
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
puts [format "spares: %d cells in %d groups fixed; register to nearest group: mean %.0f um, largest %.0f um (%s)" \
  $count [dict size $centres] [expr {$total / $registers / $dbu}] [expr {$farthest / double($dbu)}] $farthest_name]
