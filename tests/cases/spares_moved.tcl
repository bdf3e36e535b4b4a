# One spare gate moved by a row
# Fails with: spare_05_mux2_0 moved from
set inst [[ord::get_db_block] findInst spare_05_mux2_0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 3780}]
$inst setPlacementStatus FIRM
