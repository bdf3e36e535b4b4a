# Clock tree targets at each corner: insertion delay and skew of each clock's registers,
# the SRAM clock pins' lead on the core registers, and clk_ctl against clk
source [file join [file dirname [info script]] load_timing.tcl]
set_propagated_clock [all_clocks]
set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

# Arrival of a clock pin at a corner, midway between its early and late edge
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "check_clocks: no rising arrival of $clock at [get_full_name $pin] in the $corner corner"
  }
  expr {($early + $late) / 2.0}
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# Sinks
# Registers of each clock, without clock gates and macros, and the SRAM clock pins
set sram_pins [get_pins -hierarchical $::env(CHECK_SRAM_CLOCK_PINS)]
if {![llength $sram_pins]} {
  error "check_clocks: no SRAM clock pins match $::env(CHECK_SRAM_CLOCK_PINS)"
}
set sram_names [lmap pin $sram_pins {get_full_name $pin}]
set gate_pattern $::env(CHECK_CLOCK_GATES)
set registers [dict create]
foreach clock $::env(CHECK_CLOCKS) {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [$pin instance]
    if {[get_full_name $pin] in $sram_names || [string match $gate_pattern [get_property [get_property $cell liberty_cell] name]]} {
      continue
    }
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "check_clocks: no registers on $clock"
  }
  dict set registers $clock $pins
}

# Figures and targets
set reference [lindex $::env(CHECK_CLOCKS) 0]
puts [format "%-8s %-6s %9s %9s %9s %9s %9s" clock corner registers "least ns" "mean ns" "most ns" "skew ns"]
foreach corner {slow fast} {
  set means [dict create]
  dict for {clock pins} $registers {
    lassign [spread [lmap pin $pins {arrival $pin $clock $corner}]] least mean most
    dict set means $clock $mean
    set skew [expr {$most - $least}]
    puts [format "%-8s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $pins] $least $mean $most $skew]
    if {$skew > $::env(CHECK_CLOCK_SKEW)} {
      fail [format "%s skew %.3f ns at the %s corner, over %.3f" $clock $skew $corner $::env(CHECK_CLOCK_SKEW)]
    }
    if {$most > $::env(CHECK_CLOCK_INSERTION)} {
      fail [format "%s insertion delay %.3f ns at the %s corner, over %.3f" $clock $most $corner $::env(CHECK_CLOCK_INSERTION)]
    }
  }

  lassign [spread [lmap pin $sram_pins {arrival $pin $reference $corner}]] least mean most
  set lead [expr {[dict get $means $reference] - $mean}]
  lassign [dict get $::env(CHECK_SRAM_LEAD) $corner] lead_least lead_most
  puts [format "SRAM clock pins at the %s corner: %d pins, %.3f to %.3f ns, %.3f ns ahead of the %s registers" \
    $corner [llength $sram_pins] $least $most $lead $reference]
  if {$lead < $lead_least || $lead > $lead_most} {
    fail [format "SRAM clock lead %.3f ns at the %s corner, outside %.3f to %.3f" $lead $corner $lead_least $lead_most]
  }

  dict for {clock mean} $means {
    set gap [expr {abs($mean - [dict get $means $reference])}]
    if {$clock ne $reference} {
      puts [format "%s against %s at the %s corner: means %.3f ns apart" $clock $reference $corner $gap]
    }
    if {$gap > $::env(CHECK_CLOCK_BALANCE)} {
      fail [format "%s and %s means %.3f ns apart at the %s corner, over %.3f" $clock $reference $gap $corner $::env(CHECK_CLOCK_BALANCE)]
    }
  }
}

if {$failures} {
  puts "Clock check: $failures failures"
  exit 1
}
puts "Clock check: passed"
