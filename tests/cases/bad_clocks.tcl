# Deliberately broken clock trees for the clock check, applied with
# make check-clocks CHECK_CASE=tests/cases/bad_clocks.tcl
# The check must fail on each edit: the SRAM branch delayed past the register tree,
# clk_ctl delayed against clk, and one register clocked far behind the others.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]

proc delay_input {iterm count master} {
  set block [ord::get_db_block]
  for {set step 0} {$step < $count} {incr step} {
    set net [$iterm getNet]
    [$iterm getInst] setDoNotTouch 0
    $net setDoNotTouch 0
    set name case_delay_[incr ::case_cells]
    set inst [odb::dbInst_create $block $master $name]
    set new [odb::dbNet_create $block $name]
    $iterm disconnect
    $iterm connect $new
    [$inst findITerm X] connect $new
    [$inst findITerm A] connect $net
    lassign [[$iterm getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

set ::case_cells 0
delay_input [[$block findInst sram_clock_trunk] findITerm A] 6 $master
set port_net [[$block findBTerm clk_ctl] getNet]
delay_input [lindex [$port_net getITerms] 0] 6 $master

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    delay_input [$inst findITerm CLK] 16 $master
    break
  }
}
