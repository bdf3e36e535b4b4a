# Hold buffers against their share of the standard-cell area
read_db $::env(LAYOUT_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Check: applying the case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area without macros and fill, and the part of it that hold repair added
set cells 0.0
set hold 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match $::env(CHECK_FILL_CELLS) [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set cells [expr {$cells + $area}]
  if {[string match $::env(CHECK_HOLD_BUFFER_NAMES) [$inst getName]]} {
    set hold [expr {$hold + $area}]
    incr count
  }
}
if {$cells == 0.0} {
  error "check_hold_buffers: no standard cells in $::env(LAYOUT_DB)"
}
set share [expr {100.0 * $hold / $cells}]
puts [format "Hold buffers: %d cells, %.0f um2 of %.0f um2, %.2f%% (target %.1f%% at most)" \
  $count $hold $cells $share $::env(CHECK_HOLD_BUFFER_SHARE)]
if {$share > $::env(CHECK_HOLD_BUFFER_SHARE)} {
  puts "FAIL: hold buffers take [format %.2f $share]% of the cell area"
  exit 1
}
puts "Hold buffer check: passed"
