# Double spacing on the clock trunks
# Every clock net whose loads are all tree buffers, from the ports down to the leaf
# buffers, routes with twice the layers' own spacing, to keep the neighbours' coupling off
# the trunks. A net that reaches a register, a clock gate or a macro's clock pin keeps the
# default rule, because those nets are many and short and their tracks are needed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
create_ndr -name $::env(CLOCK_TRUNK_RULE) -spacing $::env(CLOCK_TRUNK_SPACING)
set trunks 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    incr leaves
    continue
  }
  assign_ndr -ndr $::env(CLOCK_TRUNK_RULE) -net [$net getName]
  incr trunks
}
if {!$trunks} {
  error "clock_spacing: no clock trunk found"
}
puts "clock_spacing: $trunks trunk nets with $::env(CLOCK_TRUNK_RULE), $leaves leaf nets left on the default rule"
