# Hold mends of a metal revision: each missed endpoint gets the nearest free spare delay
# cell in series, written as edits to add to the revision's list

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Free delay cells
# A spare is free while its input hangs on a tie cell and its output is open.
set input [open $::env(METAL_SPARES)]
gets $input header
if {[split $header \t] ne {name master group x_um y_um clock}} {
  error "metal_mend: $::env(METAL_SPARES) has the header '$header'"
}
set free {}
while {[gets $input line] >= 0} {
  lassign [split $line \t] name master group x y
  if {![string match $::env(METAL_SPARE_DELAYS) $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "metal_mend: spare $name ($master) is not in the layout"
  }
  set in [[$inst findITerm A] getNet]
  if {[[$inst findITerm X] getNet] ne "NULL" || $in eq "NULL"} {
    continue
  }
  set tied 0
  foreach iterm [$in getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    lassign [$inst getLocation] sx sy
    lappend free [list $name $sx $sy]
  }
}
close $input
puts "Mend: [llength $free] free spare delay cells"

# One delay cell a missed endpoint
set input [open $::env(METAL_HOLD_MISSES)]
set misses [split [string trim [read $input]] \n]
close $input
set output [open $::env(METAL_MENDS) w]
set count 0
foreach pin $misses {
  if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
    error "metal_mend: endpoint $pin is no cell pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_mend: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal_mend: endpoint $pin is no connected pin"
  }
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set ex [expr {([$box xMin] + [$box xMax]) / 2}]
  set ey [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set distance 0
  for {set index 0} {$index < [llength $free]} {incr index} {
    lassign [lindex $free $index] name sx sy
    set length [expr {abs($sx - $ex) + abs($sy - $ey)}]
    if {$best < 0 || $length < $distance} {
      set best $index
      set distance $length
    }
  }
  if {$best < 0} {
    error "metal_mend: no free spare delay cell for $pin"
  }
  set spare [lindex $free $best 0]
  set free [lreplace $free $best $best]
  set mended "metal_hold_[incr count]"
  puts $output "net_create\t$mended"
  puts $output "disconnect\t$spare\tA"
  puts $output "connect\t$spare\tA\t[$net getName]"
  puts $output "connect\t$spare\tX\t$mended"
  puts $output "disconnect\t$inst_name\t$pin_name"
  puts $output "connect\t$inst_name\t$pin_name\t$mended"
  puts [format "Mend: %s behind %s, %.1f um away" $pin $spare [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
close $output
