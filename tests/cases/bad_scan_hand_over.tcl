# Deliberately broken chain for the floorplan check, applied with
# make check-floorplan CHECK_LAYOUT=3_place CHECK_CASE=tests/cases/bad_scan_hand_over.tcl
# Fails with: hands over to the next clock after u_csr.u_control_reset_core.stage_first
# The first stage of the control reset's synchronizer is taken out of its chain and put
# in front of the first lockup latch, so that the latch loads its output.
# The floorplan has no chains yet, so the case acts at placement alone.
set block [ord::get_db_block]
set stage ""
set latch ""
foreach inst [$block getInsts] {
  if {[string match "u_csr.u_control_reset_core.stage_first*" [$inst getName]]} {
    set stage $inst
  }
  if {$latch eq "" && [[$inst getMaster] getName] eq $::env(SCAN_LOCKUP_MASTER)} {
    set latch $inst
  }
}
if {$stage eq "" || $latch eq ""} {
  return
}

# Out of its own place in the chain
set stage_in [$stage findITerm $::env(SCAN_DATA_PIN)]
set before [$stage_in getNet]
set stage_out [[$stage findITerm Q] getNet]
foreach iterm [$stage_out getITerms] {
  set name [[$iterm getMTerm] getName]
  if {[$iterm isInputSignal] && ($name eq $::env(SCAN_DATA_PIN) || ([[[$iterm getInst] getMaster] getName] eq $::env(SCAN_LOCKUP_MASTER) && $name eq $::env(SCAN_LOCKUP_DATA_PIN)))} {
    $iterm disconnect
    $iterm connect $before
  }
}

# In front of the latch
set latch_in [$latch findITerm $::env(SCAN_LOCKUP_DATA_PIN)]
set into [$latch_in getNet]
$stage_in disconnect
$stage_in connect $into
$latch_in disconnect
$latch_in connect $stage_out
