# Database of a metal revision from its spliced DEF

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)

# Spares as the base keeps them
# A DEF carries no dont_touch, so the spare gates and ties get it back here, and the spare
# flops too, as the base has them from the signal trees on.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(SPARE_NAMES) [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "metal_database: $kept spare cells dont_touch"
write_db $::env(METAL_DB)
