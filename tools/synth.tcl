# Synthesis of sussex_dmc at the slow corner (gatesyn script)
# Words: output folder, RQ_DEPTH. Paths come from tools/flow.mk.
lassign $argv out_dir rq_depth
file mkdir $out_dir

# Libraries
set cell_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
read_liberty $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $sram_dir/lef/$macro.lef
}
set_thread_count $::env(THREADS)

# Cells
# Scan flops are swapped in by the layout, and clock gates and latches come only from
# the wrappers, so synthesis maps to plain reset flops and logic.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Every register of the RTL keeps its own flop, with its stored value, so the layout's
# scan chains and the equivalence proofs pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top sussex_dmc -parameter RQ_DEPTH=$rq_depth {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Effort high also builds at the default effort and keeps the better. At the default, forms
# of the same RTL drew floorplan utilizations of 53.00 to 53.06% in the frozen outline,
# against 52 +/- 1; high took 52.76%.
synthesize -effort high -stages $out_dir/stages

# Results
write_netlist $out_dir/sussex_dmc.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_memories > $out_dir/memories.txt
