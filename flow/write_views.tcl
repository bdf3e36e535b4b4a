# Hand-off views of the routed level at one corner, each corner in a session of its own,
# because with several corners loaded a timing view takes the slow corner's delays
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
file mkdir $out
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner_name.lib
foreach macro $::env(SRAM_MACROS) {
  set view [glob $::env(SRAM_DIR)/lib/${macro}_${corner}_*.lib]
  read_liberty $view
}
read_db $::env(LAYOUT_DB)

# Sign-off's extraction of this layout at this corner
# Read ahead of the constraints, so that the port budgets pick their reference registers
# on the extracted tree, as the resolved constraints do.
read_spef [file join $::env(SPEF_DIR) $corner_name.spef]

set ::clock_tree_built 1
set ::SDC_TIMING_VIEW 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The model writer scales the setup and hold arcs of the inputs and the clock pins'
# period and pulse width checks by the SDC's derates, but not the clock-to-output arcs.
# The views carry no derate, since the chip applies its own, so the derates are taken
# off before the model is written.
unset_timing_derate
write_timing_model -library_name sussex_dmc_$corner $out/sussex_dmc_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef $out/sussex_dmc.lef
  write_verilog -remove_cells $::env(VIEW_REMOVE_CELLS) $out/sussex_dmc.v
}
