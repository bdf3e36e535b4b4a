# Deliberately bloated hold repair for the hold-buffer check, applied with
# make check-hold-buffers CHECK_CASE=tests/cases/bad_hold_buffers.tcl
# Delay cells under the hold repair's names, enough for well over 6% of the cell area.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 6000} {incr index} {
  odb::dbInst_create $block $master hold_case_$index
}
