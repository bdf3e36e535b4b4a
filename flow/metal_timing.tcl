# Timing of the paths through a metal revision's touched nets

# One corner a session, as sign-off times them
set corner $::env(METAL_CORNER)
define_corners $corner
switch $corner {
  slow { set libraries [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ADDITIONAL_SLOW_LIBS)] }
  fast { set libraries [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(ADDITIONAL_FAST_LIBS)] }
  default { error "metal_timing: no libraries for the corner $corner" }
}
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Before routing (METAL_ESTIMATE=1) the touched nets are estimated on their placement, and
# every other net keeps the base's extraction, a copy without the touched nets.
set estimate [expr {[info exists ::env(METAL_ESTIMATE)] && $::env(METAL_ESTIMATE) eq "1"}]
if {$estimate} {
  # Only this session's corner is defined, so only its wire scale is set.
  set ::env(CORNER_WIRE_SCALE) [list $corner [dict get $::env(CORNER_WIRE_SCALE) $corner]]
  source [file join [file dirname [info script]] parasitics.tcl]
  estimate_parasitics -placement
}
read_spef -corner $corner $::env(METAL_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set input [open $::env(METAL_TOUCHED)]
set touched [split [string trim [read $input]] \n]
close $input
if {![llength $touched]} {
  error "metal_timing: no touched nets in $::env(METAL_TOUCHED)"
}

proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc path_text {path} {
  if {$path eq ""} {
    return "no path"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  format "%+.3f ns, %s (%s) to %s (%s)" [get_property $path slack] \
    [get_full_name $start] [get_name [get_property $path startpoint_clock]] \
    [get_full_name $end] [get_name [get_property $path endpoint_clock]]
}

set report [open $::env(METAL_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
set kind [expr {$estimate ? "estimated" : "routed"}]
set misses 0
set setup_margin $::env(METAL_SETUP_MARGIN)
set transition_limit $::env(METAL_TRANSITION_LIMIT)
set hold_margin $::env(METAL_HOLD_MARGIN)

# Paths through each touched net
# Setup and transition count at the slow corner, hold at the fast one.
set hold_misses {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_timing: touched net $name is not in the layout"
  }
  set sta_net [sta::db_net_to_sta $net]
  if {$corner eq "slow"} {
    set path [worst_path max -through $sta_net]
    say "Metal: $kind, $corner, setup through $name: [path_text $path]"
    if {$path ne "" && [get_property $path slack] < $setup_margin} {
      say "Metal: MISS setup through $name below $setup_margin ns"
      incr misses
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    say [format "Metal: %s, %s, transition on %s: %.3f ns (limit %.2f)" $kind $corner $name $worst $transition_limit]
    # Placement estimates read the transition of long new wires high (A1's _010149_: 0.848 ns
    # estimated, 0.697 ns routed), so before routing an overshoot is only reported and the
    # routed check decides.
    if {$worst > $transition_limit && $estimate} {
      say "Metal: estimate over the transition limit on $name, for the routed check to decide"
    } elseif {$worst > $transition_limit} {
      say "Metal: MISS transition on $name"
      incr misses
    }
  } else {
    set path [worst_path min -through $sta_net]
    say "Metal: $kind, $corner, hold through $name: [path_text $path]"
    if {$path ne "" && [get_property $path slack] < $hold_margin} {
      say "Metal: MISS hold through $name below $hold_margin ns"
      lappend hold_misses [get_full_name [get_property $path endpoint]]
      incr misses
    }
  }
}

# ECC registers into the read data
# The new paths run from the clk registers into the clk_ctl read data, whose hold carries
# the uncertainty between the clocks.
if {$corner eq "fast"} {
  set path [worst_path min -from [get_clocks clk] -to [get_clocks clk_ctl]]
  say "Metal: $kind, $corner, hold from clk to clk_ctl: [path_text $path]"
  set path [worst_path min -from [get_cells -quiet $::env(METAL_ECC_REGISTERS)] -to [get_clocks clk_ctl]]
  say "Metal: $kind, $corner, hold from the ECC registers to clk_ctl: [path_text $path]"
  if {$path ne "" && [get_property $path slack] < $hold_margin} {
    say "Metal: MISS hold from the ECC registers below $hold_margin ns"
    lappend hold_misses [get_full_name [get_property $path endpoint]]
    incr misses
  }
}
close $report

set output [open $::env(METAL_HOLD_MISSES) w]
foreach pin [lsort -unique $hold_misses] {
  puts $output $pin
}
close $output
puts "Metal: $kind timing at the $corner corner, $misses misses"
if {$misses} {
  exit 1
}
