# Netlist of a layout for eqcheck, with the scan outputs taken off
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST)
