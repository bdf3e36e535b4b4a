# Read-back of a handed-over SDC in a plain STA session, with the port budgets checked

set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)
set failures 0
proc fail {text} {
  incr ::failures
  puts "Read-back: FAIL $text"
}

# Budgets by mode
# Port budgets are those of the specification (Timing budgets), and a quarter of the
# period in shift. Every -min delay is 0.
if {$mode eq "shift"} {
  set periods {clk 40.0 clk_ctl 40.0}
  set budgets {AXI4 {clk 10.0} DFI {clk 10.0} AXI4-Lite {clk_ctl 10.0}}
} elseif {$mode in {func capture}} {
  set periods {clk 7.299 clk_ctl 14.598}
  set budgets {AXI4 {clk 3.3} DFI {clk 2.9} AXI4-Lite {clk_ctl 7.3}}
} else {
  error "Read-back: unknown mode $mode"
}

# Commands of the file
# Every command must be one that OpenSTA reads as SDC. A source line or a name of the
# sign-off helper means the file is not resolved, and the chip has no copy of the helper.
set sdc_commands {
  create_clock create_generated_clock current_design set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
  set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_network
  set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_capacitance set_max_delay set_max_fanout set_max_transition set_min_delay
  set_multicycle_path set_operating_conditions set_output_delay set_propagated_clock set_sense
  set_timing_derate set_units set_wire_load_mode set_wire_load_model set_min_pulse_width
  set_max_time_borrow set_data_check set_port_fanout_number set_resistance set_max_area
}
set channel [open $sdc r]
set text [read $channel]
close $channel
foreach {word pattern} {
  source {(?:^|[;\[])\s*source\M}
  at_mean_arrival {\mat_mean_arrival\M}
  mean_clock_arrival {\mmean_clock_arrival\M}
  clock_arrival {\mclock_arrival\M}
  signoff {\msignoff\M}
} {
  if {[regexp -line "^(\[^#\]*$pattern.*)$" $text -> line]} {
    fail "$sdc is not resolved, it still holds '$word': [string range [string trim $line] 0 80]"
  }
}
set command ""
set number 0
set commands 0
foreach line [split $text "\n"] {
  incr number
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set words [string trim $command]
  set command ""
  if {$words eq "" || [string index $words 0] eq "#"} {
    continue
  }
  incr commands
  set name [lindex [regexp -inline {^\S+} $words] 0]
  if {$name ni $sdc_commands} {
    fail "$sdc line $number: $name is no SDC command"
  }
}
if {$command ne ""} {
  fail "$sdc ends inside a command"
}
puts "Read-back: $commands commands in $sdc"

# Design and extraction
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design sussex_dmc
read_spef $::env(CHECK_SPEF)

# Port delays as read
# Each set_input_delay and set_output_delay is recorded as the file gives it and then
# passed on, so the budgets are compared with what the session was told.
array set delays {}
proc object_name {object} {
  if {[catch {get_full_name $object} name]} {
    return $object
  }
  return $name
}
foreach kind {input output} {
  rename set_${kind}_delay plain_set_${kind}_delay
  proc set_${kind}_delay {args} [string map [list KIND $kind] {
    set clock ""
    set reference ""
    set sides {max min}
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -clock { set clock [object_name [lindex $args [incr index]]] }
        -reference_pin { set reference [object_name [lindex $args [incr index]]] }
        -max { set sides max }
        -min { set sides min }
        -rise - -fall - -add_delay - -clock_fall - -network_latency_included -
        -source_latency_included {}
        default { lappend values $word }
      }
    }
    lassign $values delay objects
    foreach object $objects {
      foreach side $sides {
        lappend ::delays(KIND,[object_name $object],$side) [list $clock $delay $reference]
      }
    }
    plain_set_KIND_delay {*}$args
  }]
}

# Constraints
# Messages go to the captured text while it is redirected, and to the log otherwise, so
# both are searched.
proc messages {log text} {
  set channel [open $log r]
  append text "\n" [read $channel]
  close $channel
  return [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
}
set log [file rootname $::env(CHECK_LOG)].sdc.log
log_begin $log
sta::redirect_string_begin
set status [catch {read_sdc $sdc} result]
set text [sta::redirect_string_end]
log_end
puts -nonewline $text
if {$status} {
  fail "reading $sdc: $result"
}
set messages [messages $log $text]
foreach message $messages {
  fail "reading $sdc: $message"
}
puts "Read-back: $sdc read with [llength $messages] warnings or errors"

# First timing update
# clk_ctl is divided outside the block and enters on its own port, so the timer finds no
# path from clk to it and warns once (1062). The generated clock then starts at its port,
# which is how the block is timed, so that warning alone is allowed here.
set log [file rootname $::env(CHECK_LOG)].update.log
log_begin $log
sta::redirect_string_begin
report_worst_slack -max -digits 4
set report [sta::redirect_string_end]
log_end
puts -nonewline $report
set messages [messages $log $report]
foreach message $messages {
  if {![regexp {^Warning 1062: generated clock clk_ctl source pin clk_ctl missing paths from master clock clk} $message]} {
    fail "timing $sdc: $message"
  }
}
if {![regexp {worst slack (?:max )?(-?[0-9.]+)} $report -> slack]} {
  fail "no worst setup slack"
} else {
  puts "Read-back: worst setup slack $slack ns at the slow corner, [llength $messages] warnings at the update"
}

# Clocks
dict for {name period} $periods {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "no clock $name"
    continue
  }
  set read [get_property $clock period]
  set propagated [get_property $clock is_propagated]
  puts [format "Read-back: clock %s, period %.3f ns, %s" $name $read \
    [expr {$propagated ? "propagated" : "ideal"}]]
  if {abs($read - $period) > 1e-4} {
    fail "clock $name has a period of $read ns against $period ns"
  }
  if {!$propagated} {
    fail "clock $name is not propagated"
  }
}

# Port budgets
set groups {
  AXI4 {s_axi_* s_axil_*}
  DFI {dfi_* {}}
  AXI4-Lite {s_axil_* {}}
}
dict for {group match} $groups {
  lassign $match pattern other
  lassign [dict get $budgets $group] clock budget
  foreach kind {input output} {
    set ports {}
    foreach port [get_ports -quiet -filter "direction == $kind" $pattern] {
      set name [get_full_name $port]
      if {$other eq "" || ![string match $other $name]} {
        lappend ports $name
      }
    }
    if {![llength $ports]} {
      fail "no $group ${kind}s"
      continue
    }
    set wrong 0
    set references {}
    foreach name $ports {
      foreach side {max min} {
        set expect [expr {$side eq "max" ? $budget : 0.0}]
        if {![info exists delays($kind,$name,$side)]} {
          if {[incr wrong] <= 5} { fail "$group $kind $name has no -$side delay" }
          continue
        }
        set entries $delays($kind,$name,$side)
        lassign [lindex $entries end] read_clock delay reference
        set clocks [lsort -unique [lmap entry $entries {lindex $entry 0}]]
        if {[llength $clocks] != 1 || $read_clock ne $clock || abs($delay - $expect) > 1e-4} {
          if {[incr wrong] <= 5} {
            fail "$group $kind $name: -$side $delay ns on clock [join $clocks ,] against $expect ns on $clock"
          }
        }
        if {$reference eq ""} {
          if {[incr wrong] <= 5} { fail "$group $kind $name: -$side delay without a reference register" }
        } else {
          dict set references $reference 1
        }
      }
    }
    puts [format "Read-back: %s %ss, %d ports, -max %.3f and -min 0 ns on %s, from %s, %d wrong" \
      $group $kind [llength $ports] $budget $clock [join [dict keys $references] ", "] $wrong]

    # The timer's own view of the worst path through the group
    set side [expr {$kind eq "input" ? "-from" : "-to"}]
    sta::redirect_string_begin
    report_checks $side [get_ports $ports] -path_delay max -format full -digits 4
    set report [sta::redirect_string_end]
    if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+(?:\[v^\]\\s+)?$kind external delay" $report -> external]} {
      fail "$group ${kind}s: no path with an $kind external delay"
    } elseif {abs(abs($external) - $budget) > 1e-3} {
      fail "$group ${kind}s: the timer applies $external ns against $budget ns"
    } else {
      regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack
      puts "Read-back: $group ${kind}s, timer's external delay $external ns, worst setup slack $slack ns"
    }
  }
}

if {$failures > 0} {
  error "Read-back: $failures faults in $sdc"
}
puts "Read-back: PASS $sdc, mode $mode"
