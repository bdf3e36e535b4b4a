# Routing kept off the spare cells
# A metal-only change routes its nets with every other wire held, so a spare pin under a
# base wire on the first routing layer is shut in for good (two of the first change's
# muxes were, run 030). The base routes no signal on that layer over a spare cell.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(SPARE_KEEP_LAYER)]
if {$layer eq "NULL"} {
  error "spare_access: no layer $::env(SPARE_KEEP_LAYER)"
}
set kept 0
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_NAMES) [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr kept
}
if {$kept == 0} {
  error "spare_access: no spare cells ($::env(SPARE_NAMES))"
}
puts "spare_access: $::env(SPARE_KEEP_LAYER) kept off $kept spare cells"
