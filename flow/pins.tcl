# Pin placement from the committed pin order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Read the order
set order {west {} north {}}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge name
  if {![dict exists $order $edge]} {
    error "pin order: unknown edge $edge in '$line'"
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus msb lsb]} {
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      dict lappend order $edge "$bus\[$bit\]"
    }
  } else {
    dict lappend order $edge $name
  }
}
close $file

# Every port exactly once
set listed [concat [dict get $order west] [dict get $order north]]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin order: $name is no port of [$block getName]"
  }
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  error "pin order: a port is listed twice"
}
foreach name $ports {
  if {$name ni $listed} {
    error "pin order: port $name is not listed"
  }
}

# West edge
# Every AXI4 and DFI pin, spread evenly from the south end of the core to the north end.
set west [dict get $order west]
set margin $::env(PIN_EDGE_MARGIN)
set pitch [expr {($core_ury - $core_lly - 2 * $margin) / ([llength $west] - 1)}]
set track $::env(PIN_WEST_TRACK)
set index 0
foreach name $west {
  set y [expr {$core_lly + $margin + $index * $pitch}]
  set y [expr {round($y / $track) * $track}]
  place_pin -pin_name $name -layer $::env(PIN_WEST_LAYER) -location [list 0 $y] -force_to_die_boundary
  incr index
}

# North edge
# The north pins stay west of the macro column, over the control band.
set widest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set widest [expr {max($widest, [$master getWidth] / double($dbu))}]
  }
}
set north [dict get $order north]
set north_end [expr {$core_urx - $widest - $::env(MACRO_HALO)}]
set pitch [expr {($north_end - $core_llx - 2 * $margin) / ([llength $north] - 1)}]
set track $::env(PIN_NORTH_TRACK)
set die_ury [expr {[[$block getDieArea] yMax] / double($dbu)}]
set index 0
foreach name $north {
  set x [expr {$core_llx + $margin + $index * $pitch}]
  set x [expr {round($x / $track) * $track}]
  place_pin -pin_name $name -layer $::env(PIN_NORTH_LAYER) -location [list $x $die_ury] -force_to_die_boundary
  incr index
}
