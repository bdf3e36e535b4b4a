# Spare cell groups, placed after global placement and before the scan chains
set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu

source [file join [file dirname [info script]] clock_root.tcl]

# Functions in use
# The mix in SPARE_MIX follows this count of the netlist's cells by function, drive
# strength left out.
set functions [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $::env(SPARE_SKIP_MASTERS) [$master getName]]} {
    continue
  }
  regsub {_[0-9]+$} [$master getName] {} function
  dict incr functions $function
  incr logic_cells
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $functions]
puts "spares: $logic_cells cells by function, the first twelve: [lrange $ranked 0 23]"

# Group size and count
set mix {}
set inputs 0
foreach {kind master count} $::env(SPARE_MIX) {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no master $master"
  }
  lappend mix $kind $cell $count
}
set group_cells 0
foreach {kind cell count} $mix {
  incr group_cells $count
}
set groups [expr {int(round($::env(SPARE_SHARE) / 100.0 * $logic_cells / $group_cells))}]

# Standard-cell area
# Tiles of SPARE_TILE microns over the core, less the macros with their halo, the pin
# field along the west edge and the channel in front of each macro's pin edge.
set ::core [$block getCoreArea]
set core $::core
set tile [expr {round($::env(SPARE_TILE) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set ::west [expr {[$core xMin] + round($::env(SPARE_WEST_CLEARANCE) * $dbu)}]
set front [expr {round($::env(SPARE_PIN_FRONT) * $dbu)}]
set ::keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $front}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc kept_out {x y} {
  if {$x < $::west} {
    return 1
  }
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Logic density
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set rows [expr {int(ceil(double([$core dy]) / $tile))}]
set density [dict create]
set ::registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $::env(SPARE_SKIP_MASTERS) [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $tile))}]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $tile))}]
  dict lappend density [list $column $row] [list $x $y]
  if {[$master isSequential]} {
    set clock [$inst findITerm $::env(SCAN_CLOCK_PIN)]
    if {$clock ne "NULL"} {
      lappend ::registers [list $x $y [clock_root $clock] $inst]
    }
  }
}

# Groups by tile
# Each group goes to the tile with the most cells per group already given, so the grid
# is denser where the logic is.
set given [dict create]
dict for {key cells} $density {
  dict set given $key 0
}
for {set index 0} {$index < $groups} {incr index} {
  set best ""
  set best_share 0.0
  dict for {key cells} $density {
    set share [expr {double([llength $cells]) / ([dict get $given $key] + 1)}]
    if {$share > $best_share} {
      set best $key
      set best_share $share
    }
  }
  dict incr given $best
}

# Places within a tile
# A tile with several groups is cut into that many strips along its longer side, and
# each group sits at the centre of the cells of its strip, moved out of any keep-out.
proc clear_place {x y} {
  set step [expr {round(5 * $::dbu)}]
  for {set ring 0} {$ring < 200} {incr ring} {
    foreach {dx dy} [list 0 0 $ring 0 [expr {-$ring}] 0 0 $ring 0 [expr {-$ring}]] {
      set px [expr {$x + $dx * $step}]
      set py [expr {$y + $dy * $step}]
      set px1 [expr {$px + round($::env(SPARE_ROW_WIDTH) * $::dbu)}]
      set py1 [expr {$py + round(5 * 3.78 * $::dbu)}]
      if {$px > [$::core xMin] && $px1 < [$::core xMax] && $py > [$::core yMin] && $py1 < [$::core yMax] \
          && ![kept_out $px $py] && ![kept_out $px1 $py] && ![kept_out $px $py1] && ![kept_out $px1 $py1]} {
        return [list $px $py]
      }
    }
  }
  error "spares: no clear place near $x $y"
}
set places {}
dict for {key count} $given {
  if {$count == 0} {
    continue
  }
  set cells [lsort -integer -index 0 [dict get $density $key]]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $cells] / $count}]
    set last [expr {($part + 1) * [llength $cells] / $count - 1}]
    set sum_x 0
    set sum_y 0
    foreach cell [lrange $cells $first $last] {
      incr sum_x [lindex $cell 0]
      incr sum_y [lindex $cell 1]
    }
    set number [expr {$last - $first + 1}]
    lappend places [clear_place [expr {$sum_x / $number}] [expr {$sum_y / $number}]]
  }
}
set places [lsort -integer -index 0 [lsort -integer -index 1 $places]]

# Clock of each group's flops
# A group whose nearest registers are mostly clk_ctl flops gets clk_ctl flops, and so do
# the SPARE_CTL_GROUPS groups nearest the centre of the clk_ctl registers.
proc nearest_share {x y clock count} {
  set distances {}
  foreach register $::registers {
    lassign $register rx ry root
    lappend distances [list [expr {abs($rx - $x) + abs($ry - $y)}] $root]
  }
  set hits 0
  foreach item [lrange [lsort -integer -index 0 $distances] 0 [expr {$count - 1}]] {
    if {[lindex $item 1] eq $clock} {
      incr hits
    }
  }
  expr {double($hits) / $count}
}
set control $::env(SPARE_CTL_CLOCK)
set control_x 0
set control_y 0
set control_count 0
foreach register $::registers {
  lassign $register x y root
  if {$root eq $control} {
    incr control_x $x
    incr control_y $y
    incr control_count
  }
}
if {$control_count == 0} {
  error "spares: no $control registers"
}
set control_x [expr {$control_x / $control_count}]
set control_y [expr {$control_y / $control_count}]
set clocks {}
set distances {}
foreach place $places {
  lassign $place x y
  lappend clocks [expr {[nearest_share $x $y $control 50] > 0.5 ? $control : $::env(SPARE_CLOCK)}]
  lappend distances [expr {abs($x - $control_x) + abs($y - $control_y)}]
}
foreach index [lrange [lsort -integer -indices $distances] 0 [expr {$::env(SPARE_CTL_GROUPS) - 1}]] {
  lset clocks $index $control
}

# Nets that spare flops join
# Each domain's clock port net, the reset net that most of its flops use, and the scan
# enable. The scan chains are stitched next, with the spare flops among the rest.
proc domain_reset {clock} {
  set counts [dict create]
  foreach register $::registers {
    lassign $register x y root inst
    if {$root ne $clock} {
      continue
    }
    set reset [$inst findITerm $::env(SCAN_END_RESET_PIN)]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
      dict incr counts [[$reset getNet] getName]
    }
  }
  if {![dict size $counts]} {
    error "spares: no reset net among the $clock flops"
  }
  [ord::get_db_block] findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}
set domain_nets [dict create]
foreach clock [list $::env(SPARE_CLOCK) $control] {
  dict set domain_nets $clock [list [[$block findBTerm $clock] getNet] [domain_reset $clock]]
}
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Cells of each group
# Cells go in rows of SPARE_ROW_WIDTH microns from the group's place; the legalizer gives
# them sites. Every input is tied low, the delay cells high, at most SPARE_TIE_FANOUT loads
# a tie cell. Outputs stay open.
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set row_height [expr {round(3.78 * $dbu)}]
set row_width [expr {round($::env(SPARE_ROW_WIDTH) * $dbu)}]
set plan [open $::env(RESULTS_DIR)/spares_plan.tsv w]
puts $plan "name\tmaster\tgroup\tx_um\ty_um\tclock"
set total 0
foreach place $places clock $clocks number [lsearch -all $places *] {
  set group [format "%02d" $number]
  lassign $place x0 y0
  set x $x0
  set y $y0
  set cells {}
  foreach {kind cell count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      set name [expr {$count > 1 ? "spare_${group}_${kind}_$index" : "spare_${group}_$kind"}]
      lappend cells [odb::dbInst_create $block $cell $name] $kind
    }
  }
  set ties {}
  set tie_nets [dict create low {} high {}]
  for {set index 0} {$index < $::env(SPARE_TIE_LOW_COUNT)} {incr index} {
    set tie [odb::dbInst_create $block $tie_low spare_${group}_tielo_$index]
    set net [odb::dbNet_create $block spare_${group}_low_$index]
    [$tie findITerm $::env(SPARE_TIE_LOW_PIN)] connect $net
    lappend ties $tie
    dict lappend tie_nets low $net
  }
  set tie [odb::dbInst_create $block $tie_high spare_${group}_tiehi_0]
  set net [odb::dbNet_create $block spare_${group}_high_0]
  [$tie findITerm $::env(SPARE_TIE_HIGH_PIN)] connect $net
  lappend ties $tie
  dict lappend tie_nets high $net
  set loads [dict create low 0 high 0]

  foreach {inst kind} $cells {
    if {$kind eq "diode"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "flop"} {
        lassign [dict get $domain_nets $clock] clock_net reset_net
        switch -- $pin \
          $::env(SCAN_CLOCK_PIN) { $iterm connect $clock_net; continue } \
          $::env(SCAN_END_RESET_PIN) { $iterm connect $reset_net; continue } \
          $::env(SCAN_ENABLE_PIN) { $iterm connect $scan_enable; continue } \
          $::env(SCAN_DATA_PIN) { continue }
      }
      set level [expr {$kind eq "delay" ? "high" : "low"}]
      set slot [expr {[dict get $loads $level] / $::env(SPARE_TIE_FANOUT)}]
      set nets [dict get $tie_nets $level]
      if {$slot >= [llength $nets]} {
        error "spares: group $group needs more than [llength $nets] $level tie cells"
      }
      $iterm connect [lindex $nets $slot]
      dict incr loads $level
    }
  }

  foreach inst [concat [lmap {inst kind} $cells {set inst}] $ties] {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $row_width} {
      set x $x0
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    set kind_clock [expr {[[$inst getMaster] isSequential] ? $clock : ""}]
    lassign [$inst getLocation] cell_x cell_y
    puts $plan [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] $group \
      [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}] $kind_clock]
    incr total
  }
}
close $plan
puts "spares: $groups groups of $group_cells cells and [expr {$::env(SPARE_TIE_LOW_COUNT) + 1}] tie cells, $total cells in all ([format %.2f [expr {100.0 * $total / $logic_cells}]]% of $logic_cells), [llength [lsearch -all $clocks $control]] groups with $control flops"
