# sussex_dmc constraints of the B stepping: the base constraints, tightened

# Base constraints
# Read unchanged, so every mode (SIGNOFF_MODE, or the flow's when unset) keeps its clocks,
# budgets and case analysis. The setup uncertainty (220 ps, 270 ps between the clocks),
# derates, drivers and loads stay as the base sets them.
source [file join [file dirname [info script]] sussex_dmc.sdc]

# Hold uncertainty
# The B stepping's longer mission profile with aging raises hold uncertainty from 40 to 60 ps.
set_clock_uncertainty -hold 0.06 [all_clocks]

# The two clock ports may still arrive 50 ps apart, so paths between the domains carry it
# on top of the 60 ps, as in the base.
set_clock_uncertainty -hold 0.11 -from [get_clocks clk] -to [get_clocks clk_ctl]
set_clock_uncertainty -hold 0.11 -from [get_clocks clk_ctl] -to [get_clocks clk]

if {$mode eq "flow"} {
  # The base's flow margin at the SRAM clock pins is for its estimated wires. The ECO times
  # the unchanged nets on sign-off's extraction and keeps its own hold margin on the rest,
  # so the SRAM clock pins take the clocks' 60 ps.
  set_clock_uncertainty -hold 0.06 [get_pins -hierarchical {*u_macro/A_CLK *u_macro/B_CLK}]
}

# Transition
# The B stepping limits every core net to 0.75 ns, against 1.0 ns in the base, for the slower
# cells of an aged part.
set_max_transition 0.75 [current_design]
