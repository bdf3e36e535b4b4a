# One spare flop removed
# Fails with: spare_20_flop_1 missing
set inst [[ord::get_db_block] findInst spare_20_flop_1]
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
$inst setPlacementStatus PLACED
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
