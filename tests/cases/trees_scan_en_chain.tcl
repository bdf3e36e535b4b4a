# Bad layout for the tree check: one branch of the scan_en tree runs on through a chain of
# 48 small buffers, 40 um apart, before the scan enable of one flop (make check-trees-cases)
# Fails with: FAIL: scan_en reaches its last load
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]

set found 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [incr found] != 3000} {
    continue
  }
  set sink [$inst findITerm SCE]
  set net [$sink getNet]
  $net setDoNotTouch 0
  lassign [$inst getLocation] x y
  for {set step 0} {$step < 48} {incr step} {
    set buffer [odb::dbInst_create $block $master case_chain_$step]
    set next [odb::dbNet_create $block case_chain_${step}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation [expr {max(20000, $x - $step * 40000)}] $y
    $buffer setPlacementStatus PLACED
    set net $next
  }
  $sink disconnect
  $sink connect $net
  puts "Case: [$inst getName] takes scan_en through 48 more buffers"
  return
}
error "case: fewer than 3000 flops with a scan enable"
