# Reconnections of a routed layout from an edit list, with every cell kept

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc find_iterm {block inst_name pin_name where} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_edits: $where: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal_edits: $where: $inst_name has no pin $pin_name"
  }
  return $iterm
}

# Start state
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# Edits
# Spare cells and their tie nets are dont_touch, so the flag is lifted for each edit and
# set again after it.
set counts [dict create net_create 0 disconnect 0 connect 0]
foreach file $::env(METAL_EDITS) {
  set input [open $file]
  set number 0
  while {[gets $input line] >= 0} {
    incr number
    set where "$file:$number"
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    set command [lindex $fields 0]
    switch -- $command {
      net_create {
        if {[llength $fields] != 2} {
          error "metal_edits: $where: unparsed line: $line"
        }
        set name [lindex $fields 1]
        if {[$block findNet $name] ne "NULL"} {
          error "metal_edits: $where: net $name exists already"
        }
        odb::dbNet_create $block $name
      }
      disconnect - connect {
        if {($command eq "disconnect" && [llength $fields] != 3) || ($command eq "connect" && [llength $fields] != 4)} {
          error "metal_edits: $where: unparsed line: $line"
        }
        set iterm [find_iterm $block [lindex $fields 1] [lindex $fields 2] $where]
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {$command eq "disconnect"} {
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            error "metal_edits: $where: [lindex $fields 1]/[lindex $fields 2] is not connected"
          }
        } else {
          if {[$iterm getNet] ne "NULL"} {
            error "metal_edits: $where: [lindex $fields 1]/[lindex $fields 2] is still on [[$iterm getNet] getName]"
          }
          set net [$block findNet [lindex $fields 3]]
          if {$net eq "NULL"} {
            error "metal_edits: $where: no net [lindex $fields 3]"
          }
        }
        set net_kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        if {$command eq "disconnect"} {
          $iterm disconnect
        } else {
          $iterm connect $net
        }
        $net setDoNotTouch $net_kept
        $inst setDoNotTouch $kept
      }
      default {
        error "metal_edits: $where: unknown edit '$command'"
      }
    }
    dict incr counts $command
  }
  close $input
}
puts "Metal: edits [dict get $counts net_create] net_create, [dict get $counts disconnect] disconnect, [dict get $counts connect] connect"

# Cells
# A metal-only change keeps every cell, fill included, with its master and place.
set changed 0
dict for {name state} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "Metal: FAIL cell $name removed"
    incr changed
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $state} {
    puts "Metal: FAIL cell $name changed from $state"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $start]} {
  puts "Metal: FAIL [expr {[llength [$block getInsts]] - [dict size $start]}] cells added"
  incr changed
}
if {$changed} {
  error "metal_edits: $changed cells added, removed or changed"
}
puts "Metal: [dict size $start] cells kept as they are"

# Touched nets
# A net whose pins changed loses its wires. A net left without pins is removed, and one
# left with a single pin needs no wires.
set touched {}
set removed {}
set single {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [net_pins $net]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $pins] == 0} {
    lappend removed $name
  } elseif {[llength $pins] == 1} {
    lappend single $name
  } else {
    lappend touched $name
  }
}
foreach name $removed {
  odb::dbNet_destroy [$block findNet $name]
}
puts "Metal: [llength $touched] nets to route, [llength $single] left with one pin, [llength $removed] removed"

set output [open $::env(METAL_TOUCHED) w]
foreach name $touched {
  puts $output $name
}
close $output

set output [open $::env(METAL_REMOVED) w]
foreach name $removed {
  puts $output $name
}
close $output

write_db $::env(METAL_DB)
write_def $::env(METAL_DEF)
