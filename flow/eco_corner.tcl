# One corner of the ECO's timing, on sign-off's extraction of that corner

# Libraries and layout
# Only ECO_CORNER is loaded. With both corners in one session the port budgets' reference
# registers are chosen at one corner for both, and input and output hold at the fast
# corner moves by up to 30 ps against sign-off, which times one corner at a time.
set corner $::env(ECO_CORNER)
define_corners $corner
switch $corner {
  slow { set libraries [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ADDITIONAL_SLOW_LIBS)] }
  fast { set libraries [concat $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(ADDITIONAL_FAST_LIBS)] }
  default { error "eco: no libraries for the corner $corner" }
}
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(LAYOUT_DB)
set ::env(CORNER_WIRE_SCALE) [list $corner [dict get $::env(CORNER_WIRE_SCALE) $corner]]
source [file join [file dirname [info script]] parasitics.tcl]

# Global routes
remove_fillers
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

# Parasitics
# Nets that this or an earlier round changed are estimated on their global routes. Every
# other net keeps sign-off's extraction (ECO_SPEF, without the changed nets), which is
# read after the estimate for that reason.
if {![file exists $::env(ECO_SPEF)]} {
  error "eco: no extraction $::env(ECO_SPEF)"
}
estimate_parasitics -global_routing
read_spef -corner $corner $::env(ECO_SPEF)

# Constraints
# Read last, because the port budgets pick their reference registers from the clock
# arrivals at that moment. Read ahead of the extraction, they read input hold at the fast
# corner 10 ps under sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
