# Clock paths on the flow's estimates against sign-off's extraction, stage by stage
# SPEF_DIR holds sign-off's extraction of the same routed layout. The estimates write
# their SPEF files to TRACE_DIR, because the nets' resistance is read from them.
foreach name {SPEF_DIR SPEF_CORNERS TRACE_DIR ESTIMATE_RULES_HOOK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "trace: $name is not set"
  }
}
source [file join [file dirname [info script]] load_timing.tcl]
set_propagated_clock [all_clocks]
set clocks $::env(CHECK_CLOCKS)
file mkdir $::env(TRACE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "trace: no rising arrival of $clock at [get_full_name $pin] in the $corner corner"
  }
  expr {($early + $late) / 2.0}
}

proc wire_capacitance {net corner} {
  with_output_to_variable text {report_net -corner $corner -digits 6 $net}
  if {![regexp {Wire capacitance: ([-0-9.e]+)} $text -> value]} {
    error "trace: no wire capacitance of $net in the $corner corner"
  }
  return $value
}

# Total resistance of each named net in a SPEF file, in ohms
proc spef_resistance {file nets} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\*R_UNIT ([0-9.e+-]+) (OHM|KOHM)} $text -> unit scale]} {
    error "trace: no R_UNIT in $file"
  }
  if {$scale eq "KOHM"} {
    set unit [expr {$unit * 1000.0}]
  }
  set ids [dict create]
  set map_end [string first "\n*D_NET" $text]
  foreach {line id name} [regexp -all -inline -line {^\*([0-9]+) (\S+)$} [string range $text 0 $map_end]] {
    if {$name in $nets} {
      dict set ids $name $id
    }
  }
  set result [dict create]
  foreach net $nets {
    set key [expr {[dict exists $ids $net] ? "*[dict get $ids $net]" : $net}]
    set start [string first "\n*D_NET $key " $text]
    if {$start < 0} {
      error "trace: net $net is not in $file"
    }
    set stop [string first "\n*END" $text $start]
    set body [string range $text $start $stop]
    set total 0.0
    set section [string first "\n*RES" $body]
    if {$section >= 0} {
      foreach {line value} [regexp -all -inline -line {^[0-9]+ \S+ \S+ ([0-9.e+-]+)} [string range $body $section end]] {
        set total [expr {$total + $value}]
      }
    }
    dict set result $net [expr {$total * $unit}]
  }
  return $result
}

# Routed metal of a net, in microns per layer, and its via count
proc routed_layers {net} {
  set wire [$net getWire]
  set layers [dict create]
  set vias 0
  if {$wire eq "NULL"} {
    return [list $layers $vias]
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      incr vias
    } else {
      dict incr layers [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
  return [list $layers $vias]
}

# Stages of a clock path
# Each stage runs from a driver's input (or the port) to the next cell's clock or buffer
# input on the way to the register.
proc driver_of {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName] $net]
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          return [list cell $input $net]
        }
      }
    }
  }
  error "trace: no clock driver for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_path {register_pin} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $register_pin]]
  set stages {}
  for {set depth 0} {$depth < 40} {incr depth} {
    lassign [driver_of $iterm] kind driver net
    set stages [linsert $stages 0 [list $kind $driver $net $iterm]]
    if {$kind eq "port"} {
      return $stages
    }
    set iterm $driver
  }
  error "trace: no port within 40 stages of [get_full_name $register_pin]"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[string match $::env(CHECK_CLOCK_GATES) [get_property [get_property $cell liberty_cell] name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Figures of one set of parasitics
# For each stage the wire capacitance at both corners and the slow delay from the stage's
# input to the next one; for each clock the mean register arrival at both corners.
proc measure {paths} {
  set figures [dict create]
  dict for {clock stages} $paths {
    set registers [clock_registers $clock]
    foreach corner {slow fast} {
      set arrivals [lmap pin $registers {arrival $pin $clock $corner}]
      dict set figures mean $clock $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      dict set figures registers $clock $corner [dict create {*}[concat {*}[lmap pin $registers value $arrivals {list [get_full_name $pin] $value}]]]
    }
    set previous 0.0
    foreach stage $stages {
      lassign $stage kind driver net load
      set at [arrival [get_pins [pin_name $load]] $clock slow]
      dict set figures delay [$net getName] [expr {$at - $previous}]
      set previous $at
      foreach corner {slow fast} {
        dict set figures capacitance [$net getName] $corner [wire_capacitance [get_nets [$net getName]] $corner]
      }
    }
  }
  return $figures
}

# Paths
# Each clock is followed from its port to the register whose arrival on sign-off's
# extraction lies nearest the clock's mean, so that every source times the same stages.
set paths [dict create]
foreach clock $clocks {
  set registers [clock_registers $clock]
  set arrivals [lmap pin $registers {arrival $pin $clock slow}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set best ""
  foreach pin $registers value $arrivals {
    if {$best eq "" || abs($value - $mean) < $best_gap} {
      set best $pin
      set best_gap [expr {abs($value - $mean)}]
    }
  }
  dict set paths $clock [clock_path $best]
  puts "trace: $clock path to [get_full_name $best], [llength [dict get $paths $clock]] stages"
}
set nets [lsort -unique [concat {*}[lmap {clock stages} $paths {lmap stage $stages {[lindex $stage 2] getName}}]]]

# Sources
# The layer values on placement and on the global routes, the estimate from the extraction
# rules on placement, then sign-off's extraction
set sources {placement global rules extracted}
foreach source {placement global rules} {
  if {$source eq "rules"} {
    source $::env(ESTIMATE_RULES_HOOK)
  }
  set spef [file join $::env(TRACE_DIR) $source.spef]
  estimate_parasitics [expr {$source eq "global" ? "-global_routing" : "-placement"}] -spef_file $spef
  set measured($source) [measure $paths]
  set net_resistance($source) [spef_resistance [file rootname $spef]_slow.spef $nets]
}
foreach {corner name} $::env(SPEF_CORNERS) {
  read_spef -corner $corner [file join $::env(SPEF_DIR) $name.spef]
}
set measured(extracted) [measure $paths]
set slow_spef [lindex $::env(SPEF_CORNERS) [expr {[lsearch -exact $::env(SPEF_CORNERS) slow] + 1}]]
set net_resistance(extracted) [spef_resistance [file join $::env(SPEF_DIR) $slow_spef.spef] $nets]

# Report
puts ""
puts "Mean register arrival (ns) and the gap of each clock to [lindex $clocks 0]"
puts [format "%-10s %-8s %9s %9s %9s %9s" source clock slow fast "gap slow" "gap fast"]
foreach source $sources {
  foreach clock $clocks {
    set slow [dict get $measured($source) mean $clock slow]
    set fast [dict get $measured($source) mean $clock fast]
    set gap_slow [expr {[dict get $measured($source) mean [lindex $clocks 0] slow] - $slow}]
    set gap_fast [expr {[dict get $measured($source) mean [lindex $clocks 0] fast] - $fast}]
    puts [format "%-10s %-8s %9.3f %9.3f %9.3f %9.3f" $source $clock $slow $fast $gap_slow $gap_fast]
  }
}

puts ""
puts "Register arrivals at the slow corner, estimate less extraction (ns)"
puts [format "%-10s %-8s %9s %9s %9s" source clock least mean most]
foreach source {placement global rules} {
  foreach clock $clocks {
    set errors {}
    dict for {pin value} [dict get $measured($source) registers $clock slow] {
      lappend errors [expr {$value - [dict get $measured(extracted) registers $clock slow $pin]}]
    }
    set errors [lsort -real $errors]
    puts [format "%-10s %-8s %9.3f %9.3f %9.3f" $source $clock [lindex $errors 0] \
      [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}] [lindex $errors end]]
  }
}

foreach {clock stages} $paths {
  puts ""
  puts "$clock path, slow corner: routed metal, net resistance (ohm), wire capacitance (fF) and stage delay (ps), [join $sources /]"
  puts [format "%-3s %-23s %-8s %3s %7s %-28s %-19s %-23s %-15s" stage net driver out "um" layers "R" "C" "delay"]
  set index 0
  set totals [dict create {*}[concat {*}[lmap source $sources {list $source 0.0}]]]
  foreach stage $stages {
    lassign $stage kind driver net load
    set name [$net getName]
    set master [expr {$kind eq "port" ? "port" : [[[$driver getInst] getMaster] getName]}]
    set fanout [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    lassign [routed_layers $net] layers vias
    set length 0.0
    set layer_text {}
    foreach layer [lsort [dict keys $layers]] {
      set um [expr {[dict get $layers $layer] / double($::dbu)}]
      set length [expr {$length + $um}]
      lappend layer_text [format "%s:%.0f" [string map {Metal M} $layer] $um]
    }
    set r [lmap source $sources {format %.0f [dict get $net_resistance($source) $name]}]
    set c [lmap source $sources {format %.1f [expr {1000.0 * [dict get $measured($source) capacitance $name slow]}]}]
    set d [lmap source $sources {format %.0f [expr {1000.0 * [dict get $measured($source) delay $name]}]}]
    foreach source $sources {
      dict set totals $source [expr {[dict get $totals $source] + [dict get $measured($source) delay $name]}]
    }
    puts [format "%-3d %-23s %-8s %3d %7.1f %-28s %-19s %-23s %-15s" $index $name \
      [string map {sg13g2_ ""} $master] $fanout $length "[join $layer_text " "] v$vias" \
      [join $r /] [join $c /] [join $d /]]
    incr index
  }
  puts [format "path arrival at the register (ns): %s" [join [lmap source $sources {format %.3f [dict get $totals $source]}] /]]
}
