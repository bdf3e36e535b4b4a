# Bad layout for the ECO's hold-buffer check: delay cells under the hold repair's names,
# enough for well over the B stepping's 8% of the cell area (make eco-cases)
# Fails with: FAIL: hold buffers take
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 8000} {incr index} {
  odb::dbInst_create $block $master hold_case_$index
}
