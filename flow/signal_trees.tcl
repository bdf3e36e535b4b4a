# Buffer trees of scan_en and the synchronized resets, built before global routing
# The clock tree moves every clock gate towards the registers that it clocks, by up to a
# millimetre, so the trees wait for the final places of all their loads. Built at global
# placement as well, they changed the clock tree, which came out a level deeper.
source [file join [file dirname [info script]] tree_nets.tcl]
set block [ord::get_db_block]

# Keep-outs
# Macros and hard blockages, so that no buffer starts out far from a legal site
set ::tree_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::tree_keepouts $::tree_macros
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::tree_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc tree_spot_free {x y} {
  foreach keepout $::tree_keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# The nearest point to x y inside the core and outside every keep-out, tried among the
# lines just outside the keep-outs' edges
proc tree_spot {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  set x [expr {round(min(max($x, [$core xMin] + $margin), [$core xMax] - $margin))}]
  set y [expr {round(min(max($y, [$core yMin] + $margin), [$core yMax] - $margin))}]
  if {[tree_spot_free $x $y]} {
    return [list $x $y]
  }
  set xs [list $x]
  set ys [list $y]
  foreach keepout $::tree_keepouts {
    lassign $keepout x0 y0 x1 y1
    lappend xs [expr {$x0 - $margin}] [expr {$x1 + $margin}]
    lappend ys [expr {$y0 - $margin}] [expr {$y1 + $margin}]
  }
  set spots {}
  foreach spot_x $xs {
    foreach spot_y $ys {
      lappend spots [list [expr {abs($spot_x - $x) + abs($spot_y - $y)}] $spot_x $spot_y]
    }
  }
  foreach spot [lsort -integer -index 0 $spots] {
    lassign $spot distance spot_x spot_y
    if {$spot_x > [$core xMin] && $spot_x < [$core xMax] && $spot_y > [$core yMin] && $spot_y < [$core yMax]
        && [tree_spot_free $spot_x $spot_y]} {
      return [list $spot_x $spot_y]
    }
  }
  error "signal_trees: no open spot near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

proc tree_pin_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer centred on x y, with an output net of its own. Its size starts from the one
# given for its level, and the upper levels, the root and the repeaters, whose wires
# are long, take the last.
proc tree_buffer {name x y level} {
  set block [ord::get_db_block]
  set sizes $::env(SIGNAL_TREE_START_SIZES)
  if {$level eq "top" || $level > [llength $sizes]} {
    set master [[ord::get_db] findMaster [lindex $sizes end]]
  } else {
    set master [[ord::get_db] findMaster [lindex $sizes [expr {$level - 1}]]]
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm $::env(SIGNAL_TREE_BUFFER_OUT)] connect [odb::dbNet_create $block ${name}_net]
  lassign [tree_spot $x $y] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  return $inst
}

proc tree_input {inst} {
  $inst findITerm $::env(SIGNAL_TREE_BUFFER_IN)
}

# A macro with loads of the set on two opposite sides of it, and the axis across it, or
# nothing. Wires go round a macro, so such loads are far apart whatever their distance.
proc tree_cut {nodes} {
  foreach macro $::tree_macros {
    lassign $macro x0 y0 x1 y1
    set sides {}
    foreach node $nodes {
      lassign $node iterm x y
      if {$x > $x0 && $x < $x1} {
        if {$y <= $y0} {
          dict set sides south 1
        } elseif {$y >= $y1} {
          dict set sides north 1
        }
      } elseif {$y > $y0 && $y < $y1} {
        if {$x <= $x0} {
          dict set sides west 1
        } elseif {$x >= $x1} {
          dict set sides east 1
        }
      }
    }
    if {[dict exists $sides south] && [dict exists $sides north]} {
      return [list 2 [expr {($y0 + $y1) / 2}]]
    }
    if {[dict exists $sides west] && [dict exists $sides east]} {
      return [list 1 [expr {($x0 + $x1) / 2}]]
    }
  }
  return {}
}

# Groups of at most the fanout. A set is cut along a macro between its loads where there
# is one, and otherwise across the longer side of its box, with the count of groups
# shared out in proportion so that they come out nearly full.
proc tree_groups {nodes} {
  set fanout $::env(SIGNAL_TREE_FANOUT)
  if {[llength $nodes] <= $fanout} {
    return [list $nodes]
  }
  set cut [tree_cut $nodes]
  if {[llength $cut]} {
    lassign $cut index middle
    set below {}
    set above {}
    foreach node $nodes {
      if {[lindex $node $index] < $middle} {
        lappend below $node
      } else {
        lappend above $node
      }
    }
    return [concat [tree_groups $below] [tree_groups $above]]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set nodes [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $nodes]
  set count [expr {int(ceil([llength $nodes] / double($fanout)))}]
  set size [expr {int(ceil([llength $nodes] * ($count / 2) / double($count)))}]
  concat [tree_groups [lrange $nodes 0 [expr {$size - 1}]]] [tree_groups [lrange $nodes $size end]]
}

proc tree_centre {nodes} {
  set x 0.0
  set y 0.0
  foreach node $nodes {
    set x [expr {$x + [lindex $node 1]}]
    set y [expr {$y + [lindex $node 2]}]
  }
  list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]
}

proc tree_repeater_name {label} {
  dict incr ::tree_repeaters $label
  return ${label}_tree_repeat_[dict get $::tree_repeaters $label]
}

# A driver's loads, each through repeaters where its wire would be longer than
# SIGNAL_TREE_REPEAT
proc tree_drive {driver x y nodes label} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach node $nodes {
    lassign $node iterm to_x to_y
    set length [expr {(abs($to_x - $x) + abs($to_y - $y)) / double($dbu)}]
    set steps [expr {int(ceil($length / $::env(SIGNAL_TREE_REPEAT))) - 1}]
    set net [tree_output $driver]
    for {set step 1} {$step <= $steps} {incr step} {
      set share [expr {double($step) / ($steps + 1)}]
      set repeater [tree_buffer [tree_repeater_name $label] \
        [expr {$x + $share * ($to_x - $x)}] [expr {$y + $share * ($to_y - $y)}] top]
      [tree_input $repeater] connect $net
      set net [tree_output $repeater]
    }
    $iterm connect $net
  }
}

# Levels of buffers over the nodes until at most the fanout are left, each buffer at the
# centre of its group. Returns the nodes left and the count of buffers on each level.
proc tree_levels {nodes prefix first label} {
  set counts {}
  for {set level $first} {[llength $nodes] > $::env(SIGNAL_TREE_FANOUT)} {incr level} {
    set upper {}
    set index 0
    foreach group [tree_groups $nodes] {
      lassign [tree_centre $group] x y
      set buffer [tree_buffer ${prefix}_${level}_[incr index] $x $y $level]
      lassign [tree_pin_xy [tree_input $buffer]] x y
      tree_drive $buffer $x $y $group $label
      lappend upper [list [tree_input $buffer] $x $y]
    }
    lappend counts [llength $upper]
    set nodes $upper
  }
  list $nodes $counts
}

# Rebuild
set ::tree_cells {}
set ::tree_repeaters [dict create]
set tree_nets {}
foreach name [concat $::env(SIGNAL_TREE_PORTS) $::env(SIGNAL_TREE_SYNCHRONIZERS)] {
  lassign [tree_source $name] source start
  set walk [tree_walk $source]
  if {[dict get $walk inverted]} {
    error "signal_trees: $name reaches [dict get $walk inverted] loads inverted"
  }

  # The buffers that synthesis and placement left go, with their nets, and so does a
  # tree built earlier.
  foreach net [dict get $walk nets] {
    $net setDoNotTouch 0
  }
  foreach inst [dict get $walk cells] {
    $inst setDoNotTouch 0
  }
  set sinks [dict get $walk sinks]
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst [dict get $walk cells] {
    set net [tree_output $inst]
    odb::dbInst_destroy $inst
    if {[llength [$net getBTerms]]} {
      error "signal_trees: a buffer of $name drives port [[lindex [$net getBTerms] 0] getName]"
    }
    odb::dbNet_destroy $net
  }

  # Levels from the loads up
  # The clock gates take their clock up to about a nanosecond before the registers, so
  # their scan enables get a branch of their own, two levels shorter, joined at the root.
  set early {}
  set late {}
  foreach iterm $sinks {
    if {[string match $::env(SIGNAL_TREE_EARLY_CELLS) [[[$iterm getInst] getMaster] getName]]} {
      lappend early [list $iterm {*}[tree_pin_xy $iterm]]
    } else {
      lappend late [list $iterm {*}[tree_pin_xy $iterm]]
    }
  }
  dict set ::tree_repeaters $name 0
  lassign [tree_levels $late ${name}_tree 1 $name] nodes counts
  set early_counts {}
  if {[llength $early]} {
    lassign [tree_levels $early ${name}_tree_early 1 $name] early_nodes early_counts
    set nodes [concat $nodes $early_nodes]
    lassign [tree_levels $nodes ${name}_tree [expr {[llength $counts] + 1}] $name] nodes more
    lappend counts {*}$more
  }

  # Root
  # A port's root buffer sits at the port, a reset's beside the bypass gate.
  if {[string match *BTerm* $start]} {
    set box [[lindex [$start getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [tree_pin_xy $iterm] x y
      }
    }
  }
  set root [tree_buffer ${name}_tree_root $x $y top]
  [tree_input $root] connect $source
  lassign [tree_pin_xy [tree_input $root]] x y
  tree_drive $root $x $y $nodes $name
  lappend tree_nets $source
  puts [format "signal_trees: %s, %d loads, %d old cells removed, levels of %s buffers%s, a root and %d repeaters" \
    $name [llength $sinks] [llength [dict get $walk cells]] [join $counts /] \
    [expr {[llength $early_counts] ? " and [join $early_counts /] for [llength $early] early loads" : ""}] \
    [dict get $::tree_repeaters $name]]
}

# Sizes
# Each buffer grows a size until every pin on its net sees SIGNAL_TREE_SLEW or less on
# the placement estimates. Where the largest size is not enough, the wire is at fault,
# so each load that still sees more gets a repeater halfway to it, and the sizes are
# tried again.
proc tree_pin_slew {iterm} {
  get_property [sta::db_to_sta_pin $iterm] slew_max
}

proc tree_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [tree_pin_slew $iterm])}]
  }
  return $worst
}

proc tree_grow_sizes {} {
  set sizes $::env(SIGNAL_TREE_BUFFERS)
  estimate_parasitics -placement
  for {set pass 1} {$pass <= [llength $sizes]} {incr pass} {
    set grown 0
    foreach inst $::tree_cells {
      if {[tree_net_slew [tree_output $inst]] <= $::env(SIGNAL_TREE_SLEW)} {
        continue
      }
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        incr grown
      }
    }
    if {!$grown} {
      return
    }
    estimate_parasitics -placement
  }
}

proc tree_slow_drivers {} {
  set slow {}
  foreach inst $::tree_cells {
    if {[tree_net_slew [tree_output $inst]] > $::env(SIGNAL_TREE_SLEW)} {
      lappend slow $inst
    }
  }
  return $slow
}

for {set round 1} {$round <= 3} {incr round} {
  tree_grow_sizes
  set slow [tree_slow_drivers]
  if {![llength $slow]} {
    break
  }
  foreach driver $slow {
    regexp {^(.*)_tree_} [$driver getName] -> label
    set net [tree_output $driver]
    lassign [tree_pin_xy [$driver findITerm $::env(SIGNAL_TREE_BUFFER_OUT)]] x y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [tree_pin_slew $iterm] <= $::env(SIGNAL_TREE_SLEW)} {
        continue
      }
      lassign [tree_pin_xy $iterm] to_x to_y
      set repeater [tree_buffer [tree_repeater_name $label] \
        [expr {($x + $to_x) / 2.0}] [expr {($y + $to_y) / 2.0}] top]
      $iterm disconnect
      [tree_input $repeater] connect $net
      $iterm connect [tree_output $repeater]
    }
  }
  puts "signal_trees: repeaters halfway on [llength $slow] nets over $::env(SIGNAL_TREE_SLEW) ns"
}
set slow [tree_slow_drivers]
if {[llength $slow]} {
  error "signal_trees: [llength $slow] tree nets over $::env(SIGNAL_TREE_SLEW) ns, [[tree_output [lindex $slow 0]] getName] first"
}

set used [dict create]
foreach inst $::tree_cells {
  dict incr used [[$inst getMaster] getName]
}
puts "signal_trees: [llength $::tree_cells] buffers, [join [lmap {master count} $used {list $count $master}] {, }]"

# Repair leaves the trees as they are
foreach inst $::tree_cells {
  $inst setDoNotTouch 1
  [tree_output $inst] setDoNotTouch 1
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
source [file join [file dirname [info script]] spare_flops.tcl]
spare_flops_dont_touch 1

# New cells on the supplies
global_connect

# Legal sites for the new cells
detailed_placement
check_placement -verbose
