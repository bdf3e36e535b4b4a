# Read-back of a handed-over Liberty view against flat timing of the netlist, one corner

set side $::env(CHECK_SIDE)
set corner $::env(VIEW_CORNER)
set figures_file $::env(CHECK_FIGURES)
set failures 0
proc fail {text} {
  incr ::failures
  puts "Views: FAIL $text"
}

# Ports of the block, from the handed-over netlist's module header
set channel [open $::env(CHECK_NETLIST) r]
set header ""
set ports {}
while {[gets $channel line] >= 0} {
  if {$header eq ""} {
    if {[regexp {^\s*module\s+sussex_dmc\s*\(} $line]} {
      set header $line
    }
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[string first ";" $header] < 0} {
    append header $line
  } elseif {[llength $ports]} {
    break
  }
}
close $channel
if {$header eq ""} {
  error "Views: no sussex_dmc module in $::env(CHECK_NETLIST)"
}
regexp {\((.*)\)} $header -> port_list
if {[llength $ports] != [llength [split [string map {" " ""} $port_list] ,]]} {
  error "Views: [llength $ports] port declarations against the header's port list"
}

# Design at this corner
if {$side eq "flat"} {
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design sussex_dmc
  read_spef $::env(CHECK_SPEF)
} elseif {$side eq "view"} {
  # The chip's view of the block is one instance of the Liberty cell in a top of the
  # same ports.
  read_liberty $::env(CHECK_VIEW)
  set top [file join [file dirname $figures_file] view_top_$corner.v]
  set channel [open $top w]
  puts $channel "module view_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $channel "  $direction $range $name;"
  }
  puts $channel "  sussex_dmc u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top
  link_design view_top
} else {
  error "Views: unknown side $side"
}

# Constraints of the comparison
# The same on both sides: ports at the clock edge, functional mode and the hand-off load.
# The views are written without the constraints' derates, so neither side applies one.
create_clock -name clk -period 7.299 [get_ports clk]
create_generated_clock -name clk_ctl -source [get_ports clk] -divide_by 2 [get_ports clk_ctl]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 0.010 [all_outputs]
set groups {
  AXI4 {clk s_axi_*}
  DFI {clk dfi_*}
  AXI4-Lite {clk_ctl s_axil_*}
  scan {clk {scan_* test_mode}}
  resets {clk {rst_n rst_ctl_n}}
}
dict for {group match} $groups {
  lassign $match clock patterns
  foreach kind {input output} {
    set objects [lmap object [get_ports -quiet -filter "direction == $kind" $patterns] {get_full_name $object}]
    dict set members $group $kind $objects
    if {[llength $objects]} {
      set_${kind}_delay 0 -clock $clock [get_ports $objects]
    }
  }
  if {![llength [dict get $members $group input]]} {
    error "Views: no input port of the $group group"
  }
}

# Reset assertion is asynchronous, so the functional constraints time no removal from the
# reset ports, and the views hold no hold arcs for them.
set_false_path -hold -from [get_ports {rst_n rst_ctl_n}]

# Figures
# Output ports one by one (worst setup and hold slack to each), input groups as a whole
# (worst setup and hold slack from the group). The paths are sorted across path groups,
# because flat timing puts recovery at the reset synchronizers into a group of its own
# and the view puts the same arcs into the clock's group.
proc worst {side objects delay} {
  set paths [find_timing_paths $side [get_ports $objects] -path_delay $delay -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}
set figures {}
dict for {group kinds} $members {
  foreach name [dict get $kinds output] {
    dict set figures "output $name" [list [worst -to $name max] [worst -to $name min]]
  }
  set inputs [dict get $kinds input]
  if {[llength $inputs]} {
    dict set figures "inputs $group" [list [worst -from $inputs max] [worst -from $inputs min]]
  }
}

# Flat side writes, view side compares
if {$side eq "flat"} {
  set channel [open $figures_file w]
  dict for {key values} $figures {
    puts $channel "$key $values"
  }
  close $channel
  puts "Views: flat timing at the $corner corner, [dict size $figures] figures written to $figures_file"
  exit
}

# Every arc must match flat timing within the tolerance, inputs and outputs alike. What
# remains at the inputs is the clock tree's delay as the writing session calculates it,
# which differs from this session's by under a picosecond. A view whose input arcs read
# about 5% of the path and clock latency below flat timing still holds the constraints'
# derates.
set tolerance 0.010
set channel [open $figures_file r]
set flat {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {[llength $line] != 4} {
    error "Views: unparsed line in $figures_file: $line"
  }
  dict set flat "[lindex $line 0] [lindex $line 1]" [lrange $line 2 3]
}
close $channel
if {[dict size $flat] != [dict size $figures]} {
  fail "[dict size $figures] figures in the view against [dict size $flat] in flat timing"
}
set worst_difference 0.0
set worst_key ""
set wrong 0
set group_lines {}
dict for {key values} $flat {
  if {![dict exists $figures $key]} {
    fail "$key: not in the view"
    continue
  }
  set parts {}
  set group_bad 0
  foreach delay {setup hold} expected $values read [dict get $figures $key] {
    if {$expected eq "" || $read eq ""} {
      if {$expected ne $read} {
        fail "$key: $delay is '$read' in the view and '$expected' in flat timing"
        set group_bad 1
      }
      lappend parts "$delay not timed"
      continue
    }
    set difference [expr {$read - $expected}]
    if {$difference > $tolerance} {
      set bad "above flat timing (optimistic)"
    } elseif {$difference < -$tolerance} {
      set bad "below flat timing (pessimistic)"
    } else {
      set bad ""
    }
    if {[string match "inputs *" $key]} {
      lappend parts [format "%s slack %.4f ns in the view and %.4f ns flat (%+.4f)" $delay $read $expected $difference]
    } elseif {abs($difference) > $worst_difference} {
      set worst_difference [expr {abs($difference)}]
      set worst_key "$key $delay"
    }
    if {$bad ne ""} {
      set group_bad 1
      if {[incr wrong] <= 10} {
        fail [format "%s: %s slack %.4f ns in the view, %.4f ns in flat timing, %s" $key $delay $read $expected $bad]
      }
    }
  }
  if {[string match "inputs *" $key]} {
    set cause [expr {$group_bad ? "out of bounds, no known cause" : "within $tolerance ns, the writing session's delay calculation"}]
    lappend group_lines "Views: $corner corner, $key, [join $parts {, }], $cause"
  }
}
puts [format "Views: %s corner, %d figures, %d out of bounds, outputs within %.4f ns of flat timing (worst %s)" \
  $corner [dict size $flat] $wrong $worst_difference $worst_key]
foreach line [lsort $group_lines] {
  puts $line
}
if {$failures > 0} {
  error "Views: $failures faults in [file tail $::env(CHECK_VIEW)]"
}
puts "Views: PASS [file tail $::env(CHECK_VIEW)]"
