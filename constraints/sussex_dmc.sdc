# sussex_dmc constraints, by clock and interface

# Mode
# Sign-off sets SIGNOFF_MODE to func, shift or capture. The flow leaves it unset and times
# func with scan_en and test_mode free, so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift capture flow}} {
  error "unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 40.0
  set ctl_divide 1
} else {
  set clk_period 7.299
  set ctl_divide 2
}
create_clock -name clk -period $clk_period [get_ports clk]

# clk_ctl is divided from clk outside the block, in phase with it, and enters on its own
# port. Defined as a generated clock of clk, so paths between the domains are timed as
# synchronous. The tester drives both ports with the same shift clock.
create_generated_clock -name clk_ctl -source [get_ports clk] -divide_by $ctl_divide [get_ports clk_ctl]
set ctl_period [expr {$clk_period * $ctl_divide}]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# The two clock ports may arrive up to 50 ps apart at the block boundary, which no tree
# inside can balance, so paths between the domains carry it on top of the uncertainty.
set_clock_uncertainty -setup 0.27 -from [get_clocks clk] -to [get_clocks clk_ctl]
set_clock_uncertainty -setup 0.27 -from [get_clocks clk_ctl] -to [get_clocks clk]
set_clock_uncertainty -hold 0.09 -from [get_clocks clk] -to [get_clocks clk_ctl]
set_clock_uncertainty -hold 0.09 -from [get_clocks clk_ctl] -to [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive, load and slew
# The block's timing views are written without the driving cell, which a view would count
# into every arc of the port.
if {![info exists ::SDC_TIMING_VIEW]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]
if {$mode eq "flow"} {
  # Repair in the flow aims at the B stepping's 0.75 ns, so its ECO finds few slow nets
  set_max_transition 0.75 [current_design]
}

# Test controls
# scan_en and test_mode are static within a mode, so each mode holds them by case
# analysis. The flow leaves both free and times every path through them.
if {$mode eq "func"} {
  # No shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Resets pass their synchronizers in functional mode
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "capture"} {
  # Scan flops take their functional data in capture
  set_case_analysis 0 [get_ports scan_en]
  # The tester drives the resets past the synchronizers in capture
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan flops take their scan data in shift, and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # The tester holds the resets past the synchronizers in shift
  set_case_analysis 1 [get_ports test_mode]
}

# Port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ctl_outside [at_mean_arrival clk_ctl]

if {$mode eq "shift"} {
  set axi_budget [expr {0.25 * $clk_period}]
  set dfi_budget [expr {0.25 * $clk_period}]
  set axil_budget [expr {0.25 * $ctl_period}]
} else {
  set axi_budget 3.3
  set dfi_budget 2.9
  set axil_budget 7.3
}
set test_budget [expr {0.25 * $clk_period}]

# AXI4 slave
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$clk_outside -max $axi_budget $axi_inputs
set_input_delay {*}$clk_outside -min 0.0 $axi_inputs
set_output_delay {*}$clk_outside -max $axi_budget $axi_outputs
set_output_delay {*}$clk_outside -min 0.0 $axi_outputs

# DFI
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$clk_outside -max $dfi_budget $dfi_inputs
set_input_delay {*}$clk_outside -min 0.0 $dfi_inputs
set_output_delay {*}$clk_outside -max $dfi_budget $dfi_outputs
set_output_delay {*}$clk_outside -min 0.0 $dfi_outputs

# AXI4-Lite
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$ctl_outside -max $axil_budget $axil_inputs
set_input_delay {*}$ctl_outside -min 0.0 $axil_inputs
set_output_delay {*}$ctl_outside -max $axil_budget $axil_outputs
set_output_delay {*}$ctl_outside -min 0.0 $axil_outputs

# Scan and test
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$clk_outside -max $test_budget $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_output_delay {*}$clk_outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

if {$mode eq "flow"} {
  # test_mode is static in every mode, and sign-off holds it by case analysis, so no path
  # starts at it. The flow leaves it free only so that both positions of the reset
  # bypass stay timed from their resets.
  set_false_path -from [get_ports test_mode]

  # Hold repair at the SRAM inputs keeps 20 ps over the uncertainty as the plan asks, and
  # 30 ps more for the gap between the flow's parasitics and extraction.
  set_clock_uncertainty -hold 0.09 [get_pins -hierarchical {*u_macro/A_CLK *u_macro/B_CLK}]
}

# Resets
set reset_inputs [get_ports {rst_n rst_ctl_n}]
if {$mode eq "shift"} {
  set_input_delay {*}$clk_outside -max $test_budget $reset_inputs
  set_input_delay {*}$clk_outside -min 0.0 $reset_inputs
} else {
  # Both resets are asserted asynchronously and released through dmc_reset_sync, so the
  # ports carry no budget. A bound of one core period keeps their wires short.
  set_max_delay -ignore_clock_latency 7.299 -from $reset_inputs
  if {$mode eq "flow"} {
    # In shift the tester drives the synchronizers' own flops straight from the reset
    # ports, and removal is checked there against the shift mode's port budget, with little
    # margin where clk_ctl comes late. The flow times that removal from the same budget, so
    # that hold repair pads these eight short paths.
    set_input_delay {*}$clk_outside -min 0.0 $reset_inputs
    set synchronizer_pins [get_pins -hierarchical {*stage_first*/RESET_B *stage_second*/RESET_B}]
    set other_reset_pins {}
    foreach pin [get_pins -hierarchical */RESET_B] {
      if {[lsearch -exact $synchronizer_pins $pin] < 0} {
        lappend other_reset_pins $pin
      }
    }
    # The budget is there for removal alone. Recovery at the synchronizers is the
    # asynchronous release that they exist to resynchronize.
    set_false_path -setup -from $reset_inputs -to $synchronizer_pins
    # Hold does not apply to an asynchronous input at the other reset pins.
    set_false_path -hold -from $reset_inputs -to $other_reset_pins
  } else {
    # Hold does not apply to an asynchronous input.
    set_false_path -hold -from $reset_inputs
  }
}
