# Bad layout for the scan shift check: one flop's scan enable tied low, so it takes its
# functional data during shift and the chain through it breaks, though its wiring stays
# (make scan-shift-cases)
# Fails with: SCAN SHIFT FAIL
set block [ord::get_db_block]

set found 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [incr found] == 3000} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_scan_enable_tie]
    set net [odb::dbNet_create $block case_scan_enable_low]
    [$tie findITerm L_LO] connect $net
    [$inst findITerm SCE] connect $net
    puts "Case: [$inst getName] has its scan enable tied low"
    return
  }
}
error "case: fewer than 3000 scan flops"
