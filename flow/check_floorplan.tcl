# Floorplan and scan targets, held against a placed layout and the flow's settings
set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Targets
set target_utilization 52.0
set target_aspect 2.0
set target_chains 8
set target_halo 40.0
set target_channel 50.0
set target_corridor 25.0
set target_orient R0
set target_max_layer Metal5
set target_supply_layer TopMetal1

read_db $::env(LAYOUT_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Check: applying the case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Settings
foreach {name target} [list OUTLINE_UTILIZATION $target_utilization OUTLINE_ASPECT $target_aspect \
    SCAN_CHAINS $target_chains MAX_ROUTING_LAYER $target_max_layer \
    MACRO_HALO $target_halo MACRO_CHANNEL $target_channel MACRO_EAST_CORRIDOR $target_corridor] {
  if {$::env($name) != $target} {
    fail "setting $name is $::env($name), the target $target"
  }
}

set min_layer [[[ord::get_db] getTech] findLayer $::env(MIN_ROUTING_LAYER)]
if {$min_layer eq "NULL" || [$min_layer getRoutingLevel] < 1 || [$min_layer getRoutingLevel] > 2} {
  fail "setting MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), outside Metal1 and Metal2"
}

# Outline and utilization
# The utilization target holds for the floorplan, with the scan flops in and before
# placement adds its buffers, so it is read in the floorplan's database.
set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - $target_aspect) > 0.01} {
  fail [format "outline is %.3f times as tall as wide, the target %.1f" $aspect $target_aspect]
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "Check: utilization %.2f%% of a %.0f x %.0f um core" $utilization [microns [$core dx]] [microns [$core dy]]]
if {$::env(CHECK_STAGE) eq "floorplan"} {
  if {abs($utilization - $target_utilization) > 1.0} {
    fail [format "floorplan utilization is %.2f%%, the target %.0f%%" $utilization $target_utilization]
  }
  if {$failures} {
    puts "Floorplan check: $failures failures"
    exit 1
  }
  puts "Floorplan check: outline and utilization passed"
  exit 0
}

# Macros
set column {}
foreach name $::env(MACRO_COLUMN) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro $name matches [llength $found] instances"
    continue
  }
  lappend column [lindex $found 0]
}
set below ""
foreach inst $column {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne $target_orient} {
    fail "macro $name is oriented [$inst getOrient], the target $target_orient (pins south)"
  }
  set corridor [microns [expr {[$core xMax] - [$box xMax]}]]
  if {$corridor < $target_corridor || $corridor > $target_corridor + $site_width} {
    fail [format "macro %s leaves %.2f um to the east core edge, the corridor %.0f" $name $corridor $target_corridor]
  }
  if {$below ne ""} {
    set gap [microns [expr {[$box yMin] - [[$below getBBox] yMax]}]]
    if {$gap < $target_channel} {
      fail [format "macro %s has a channel of %.2f um below it, under the least %.0f" $name $gap $target_channel]
    }
    if {[info exists first_gap] && abs($gap - $first_gap) > $row_height} {
      fail [format "macro %s has a channel of %.2f um below it, the others %.2f" $name $gap $first_gap]
    }
    if {![info exists first_gap]} {
      set first_gap $gap
    }
  }
  set below $inst
}

# Keep-outs
# Each macro has a hard halo west and north of it.
set halo [expr {round($target_halo * [$block getDbUnitsPerMicron])}]
set keepouts {}
foreach inst $column {
  set box [$inst getBBox]
  set top [expr {min([$box yMax] + $halo, [$core yMax])}]
  set wanted [list [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] $top] \
    [list [$box xMin] [$box yMax] [$box xMax] $top]]
  foreach want $wanted {
    lassign $want x0 y0 x1 y1
    set covered 0
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {![$blockage isSoft] && [$b xMin] <= $x0 && [$b yMin] <= $y0 && [$b xMax] >= $x1 && [$b yMax] >= $y1} {
        set covered 1
      }
    }
    if {!$covered && $y1 > $y0} {
      fail "macro [$inst getName] lacks its hard halo at [lmap v $want {microns $v}]"
    }
  }
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {*}$wanted
}

# Cells are held out of the keep-outs once they are legalized, on the rows' grid. Global
# placement still overlaps macros and halos within its density overflow.
set off_grid 0
set rows_origin [[lindex [$block getRows] 0] getOrigin]
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    if {($x - [lindex $rows_origin 0]) % [$site getWidth] || ($y - [lindex $rows_origin 1]) % [$site getHeight]} {
      incr off_grid
    }
  }
}
if {$off_grid} {
  puts "Check: $off_grid cells are not legalized yet, so cells in keep-outs are checked on the placed layout"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        incr intruders
        if {$intruders <= 5} {
          fail "cell [$inst getName] lies in a macro or its halo"
        }
        break
      }
    }
  }
  if {$intruders > 5} {
    fail "$intruders cells in all lie in macros or their halos"
  }
}

# Pins
set order {west {} north {}}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge name
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus msb lsb]} {
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      dict lappend order $edge "$bus\[$bit\]"
    }
  } else {
    dict lappend order $edge $name
  }
}
close $file
set listed 0
foreach {edge layer} [list west $::env(PIN_WEST_LAYER) north $::env(PIN_NORTH_LAYER)] {
  set previous ""
  foreach name [dict get $order $edge] {
    incr listed
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "pin $name of the order is no port"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      fail "port $name has [llength $pins] pins"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ne $layer} {
      fail "pin $name is on [[$box getTechLayer] getName], the setting $layer"
    }
    if {$edge eq "west"} {
      set on_edge [expr {[$box xMin] == [$die xMin]}]
      set along [$box yMin]
    } else {
      set on_edge [expr {[$box yMax] == [$die yMax]}]
      set along [$box xMin]
    }
    if {!$on_edge} {
      fail "pin $name is not on the $edge edge"
    }
    if {$previous ne "" && $along <= $previous} {
      fail "pin $name is out of the $edge order"
    }
    set previous $along
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$listed != $signal_ports} {
  fail "the pin order lists $listed ports, the block has $signal_ports"
}

# Routing and supply layers
set top_level [[[[ord::get_db] getTech] findLayer $target_max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $target_supply_layer} {
          fail "supply pin [$bterm getName] has a shape on [$layer getName]"
          break
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] lies above $target_max_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        fail "supply net [$net getName] uses TopMetal2, which belongs to the chip"
        break
      }
    }
  }
}

# Scan chains
# Each chain is traced from its scan input through the scan data pins (past any repair
# buffers) to its scan output.
source [file join [file dirname [info script]] clock_root.tcl]
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    dict set scan_flops [$inst getName] 0
  }
}
proc next_scan_pin {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq $::env(SCAN_DATA_PIN) || ($master eq $::env(SCAN_LOCKUP_MASTER) && $pin eq $::env(SCAN_LOCKUP_DATA_PIN))} {
        return $iterm
      }
      if {[regexp {^sg13g2_buf_} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}
proc reaches_port {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set in_port "$::env(SCAN_IN_PORT)\[$chain\]"
  set out_port "$::env(SCAN_OUT_PORT)\[$chain\]"
  set bterm [$block findBTerm $in_port]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set count 0
  set last ""
  set root ""
  set after_latch 0
  while 1 {
    set iterm [next_scan_pin $net]
    if {$iterm eq ""} {
      break
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(SCAN_LOCKUP_MASTER)} {
      foreach pattern $::env(SCAN_END_AVOID) {
        if {$last ne "" && [string match $pattern $last]} {
          fail "chain $chain hands over to the next clock after $last, a synchronizer stage"
        }
      }
      set after_latch 1
      set net [[$inst findITerm $::env(SCAN_LOCKUP_OUT_PIN)] getNet]
      continue
    }
    set name [$inst getName]
    if {[dict get $scan_flops $name]} {
      fail "chain $chain passes $name a second time"
      break
    }
    dict set scan_flops $name 1
    set this_root [clock_root [$inst findITerm $::env(SCAN_CLOCK_PIN)]]
    if {$root ne "" && $this_root ne $root && !$after_latch} {
      fail "chain $chain passes from $root to $this_root at $name without a lockup latch"
    }
    set root $this_root
    set after_latch 0
    incr count
    set last $name
    set net [[$inst findITerm Q] getNet]
  }
  if {![reaches_port $net $out_port]} {
    fail "chain $chain does not reach $out_port (it ends after $count flops at $last)"
  }
  foreach pattern $::env(SCAN_END_AVOID) {
    if {$last ne "" && [string match $pattern $last]} {
      fail "chain $chain ends on $last, a synchronizer stage"
    }
  }
  lappend lengths $count
}
set missing 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr missing
  }
}
if {$missing} {
  fail "$missing scan flops are on no chain"
}
if {[llength $lengths] == $target_chains && [tcl::mathfunc::min {*}$lengths] > 0} {
  set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths] - 1}]
  if {$spread > 0.05} {
    fail "chain lengths $lengths differ by more than 5%"
  }
}
puts "Check: chains of $lengths flops"

if {$failures} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: all passed"
