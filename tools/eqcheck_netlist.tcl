# Netlist of a layout for eqcheck, with the scan outputs taken off
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# LAYOUT_EDIT sources a file of edits into the layout first (tests/cases), in memory only.
if {[info exists ::env(LAYOUT_EDIT)] && $::env(LAYOUT_EDIT) ne ""} {
  puts "Netlist: applying the edits of $::env(LAYOUT_EDIT)"
  source $::env(LAYOUT_EDIT)
}

foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
