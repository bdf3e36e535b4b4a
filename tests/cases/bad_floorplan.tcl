# Deliberately broken layout for the floorplan check, applied with
# make check-floorplan CHECK_CASE=tests/cases/bad_floorplan.tcl
# The check must fail on each edit: a flipped macro, a pin off its edge, a chain cut in
# two, and a routing layer above the limit.
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*u_rtag*" [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}

set pin [lindex [[$block findBTerm {dfi_cs_n_p0[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 200000 0 200420 420

set cut 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCD]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [incr cut] == 5000} {
    $iterm disconnect
  }
}

set ::env(MAX_ROUTING_LAYER) TopMetal2
