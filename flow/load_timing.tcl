# Timing set-up of a saved layout: both corners and the committed constraints, with
# placement wires, wires extracted here (PARASITICS=extract) or sign-off's extraction of
# the same layout (SPEF_DIR)
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach library $::env(ADDITIONAL_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(ADDITIONAL_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(LAYOUT_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Check: applying the case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] parasitics.tcl]
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  # Sign-off's own extraction of this layout, one file for each corner
  foreach {corner name} $::env(SPEF_CORNERS) {
    read_spef -corner $corner [file join $::env(SPEF_DIR) $name.spef]
  }
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
