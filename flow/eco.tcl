# One round of the B-stepping ECO on the routed base at one corner (ECO_CORNER): transition
# repair at the slow corner, hold repair at the fast one

source [file join [file dirname [info script]] eco_corner.tcl]
set block [ord::get_db_block]

proc figures {when} {
  puts [format "ECO: %s corner, %s: setup WNS %.3f ns, hold WNS %.3f ns, %d hold endpoints, %d slew and %d capacitance violations" \
    $::corner $when [sta::worst_slack -max] [sta::worst_slack -min] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# Frozen clock network
# Every net of a clock tree and every cell that drives one stays as it is. Registers
# are the trees' sinks, so they keep their cells too.
set frozen 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr frozen
    }
  }
}
foreach register [all_registers -cells] {
  [sta::sta_to_db_inst $register] setDoNotTouch 1
  incr frozen
}
puts "ECO: $frozen clock-tree cells and registers kept as they are"

# Start state
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
figures start

# Repair
# Each repair runs only where the ECO's limits fail. Run on a base that meets them, both
# still add cells (buffers ahead of reset pins, padding at ends that meet hold), which
# no limit asks for and which would only widen the ECO.
if {$corner eq "slow"} {
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  if {$electrical > 0} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  }
} elseif {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
figures repaired

# Changed cells
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $name
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start $name] 0]} {
    lappend resized $name
  }
}
set removed {}
dict for {name state} $start {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set hold_added [llength [lsearch -all -inline $added $::env(CHECK_HOLD_BUFFER_NAMES)]]
puts "ECO: [llength $added] cells added ($hold_added hold buffers), [llength $resized] resized, [llength $removed] removed"

# Legal sites for new and resized cells
# Unchanged cells are locked while the legalizer runs, so only the changed ones move.
set changed [dict create]
foreach name [concat $added $resized] {
  dict set changed $name 1
}
if {[dict size $changed] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Moved cells
set moved {}
dict for {name state} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $state master location orient status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    if {$status in {FIRM FIXED COVER}} {
      error "eco: the fixed cell $name moved"
    }
    lappend moved $name
  }
}
puts "ECO: [llength $moved] cells moved"

# Touched nets
# A net whose pins changed, or whose cells changed or moved, loses its wires and is
# routed again. Every other wire stays.
set touched_cells $changed
foreach name $moved {
  dict set touched_cells $name 1
}
set touched 0
set extracted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set redo [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins}]
  foreach pin $pins {
    if {$redo} {
      break
    }
    if {[llength $pin] == 2 && [dict exists $touched_cells [lindex $pin 0]]} {
      set redo 1
    }
  }
  if {$redo} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
    if {[dict exists $start_pins $name]} {
      lappend extracted $name
    }
  }
}
puts "ECO: $touched nets to route again"

# The later rounds estimate these nets, since sign-off's extraction no longer fits them
set nets_file [open $::env(ECO_NETS) w]
puts $nets_file [join $extracted \n]
close $nets_file

# Routing
global_route -end_incremental
if {$touched > 0} {
  set route_report $::env(ECO_REPORTS)/eco_route_drc_$corner.rpt
  set route_args [list -output_drc $route_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args

  # Antennas
  # Long rerouted nets can break the antenna rules again, so repair and route until clean.
  set rounds 0
  while {[check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas_$corner.log] > 0} {
    if {[incr rounds] > 3} {
      error "eco: antenna violations left after 3 rounds of repair"
    }
    repair_antennas
    detailed_route {*}$route_args
  }
  if {[file exists $route_report] && [file size $route_report] > 0} {
    error "eco: detailed routing left violations, see $route_report"
  }
}
if {![$block designIsRouted 1]} {
  error "eco: nets left unrouted"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_DB)
