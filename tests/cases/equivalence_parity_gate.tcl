# Bad layout for the routed base equivalence: the xnor2 that drives the parity register of
# ECC word 0, a listed register, becomes a nor2, so its next state differs from the RTL
# (make base-equivalence-cases)
# Fails with: u_return.u_ecc_decode.g_word[0].parity: differs from the RTL
set block [ord::get_db_block]
set flop [$block findInst {u_return.u_ecc_decode.g_word[0].parity$_DFF_P_}]
if {$flop eq "NULL"} {
  error "case: no flop for the parity of word 0"
}

set driver ""
foreach iterm [[[$flop findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_xnor2_1"} {
  error "case: the parity register is not driven by an xnor2"
}
$driver swapMaster [[ord::get_db] findMaster sg13g2_nor2_1]
puts "Case: [$driver getName] swapped from sg13g2_xnor2_1 to sg13g2_nor2_1"
