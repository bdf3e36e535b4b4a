# Room for the pick logic
# The placer counts a cell's area but never its pins. The scheduler's pick and the bank
# checks are small many-input gates with about 1.5 times the pins per area of the rest of
# the core, and timing pulls them into one tight cluster that runs short of tracks wherever
# it lands. The gates in the fan-in of those units' registers get PLACE_PAD_SITES sites on
# their right, which brings their pin density down to that of the rest of the core.
set registers [get_cells -quiet $::env(PLACE_PAD_UNITS)]
if {![llength $registers]} {
  error "place_padding: no cells match $::env(PLACE_PAD_UNITS)"
}
set inputs [get_pins -quiet -of_objects $registers -filter "direction == input"]
set block [ord::get_db_block]
set padded {}
foreach cell [get_fanin -to $inputs -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [get_property $cell is_sequential]} {
    continue
  }
  lappend padded $inst
}
set_placement_padding -instances $padded -right $::env(PLACE_PAD_SITES)
puts "place_padding: $::env(PLACE_PAD_SITES) sites right of [llength $padded] gates feeding [llength $registers] registers"
