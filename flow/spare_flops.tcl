# Spare flops held from repair
# The tree builder and the reset tree must reconnect the spare flops, which a dont_touch
# cell refuses, so they are dont_touch only while repair runs and from the signal trees on.
proc spare_flops_dont_touch {value} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(SPARE_NAMES) [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch $value
      incr count
    }
  }
  if {$count == 0} {
    error "spare_flops: no spare flops ($::env(SPARE_NAMES))"
  }
  puts "spare_flops: dont_touch $value on $count spare flops"
}
