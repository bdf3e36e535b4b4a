# SRAM column against the east core edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find each macro by its instance name
set column {}
foreach name $::env(MACRO_COLUMN) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] macro instances match $name"
  }
  lappend column [lindex $found 0]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $column]} {
  error "macros: the design holds $macro_count macros, the column [llength $column]"
}

# Stack them
# The macros lie flat and unmirrored, so each pin edge faces south onto its own channel,
# which opens west to the logic. The column runs from the south in the order of
# MACRO_COLUMN, each macro on the last whole site inside the core and on a row. The height
# between the south and north bands is shared out evenly among the channels, which must
# come to MACRO_CHANNEL at least. A taller free band at the north end would draw the read
# logic there, away from its pins on the west edge, and its wires up past the column.
set stack 0
foreach inst $column {
  incr stack [[$inst getMaster] getHeight]
}
set free [expr {[$core dy] - [microns $::env(MACRO_SOUTH_BAND)] - [microns $::env(MACRO_NORTH_BAND)] - $stack}]
set channel [expr {($free / [llength $column]) / $row_height * $row_height}]
if {$channel < [microns $::env(MACRO_CHANNEL)]} {
  error "macros: channels of [expr {$channel / double($dbu)}] um, under MACRO_CHANNEL"
}
puts "Macros: channels of [expr {$channel / double($dbu)}] um"
set y [expr {[$core yMin] + [microns $::env(MACRO_SOUTH_BAND)]}]
set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
foreach inst $column {
  set master [$inst getMaster]
  set x [expr {[$core xMax] - [microns $::env(MACRO_EAST_CORRIDOR)] - [$master getWidth]}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {$y + $channel}]
  set y [expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set top [expr {$y + [$master getHeight]}]
  if {$top > [$core yMax]} {
    error "macros: the column passes the north core edge at [$inst getName]"
  }
  set y $top
}

# Keep-outs
# A hard halo on the west and north sides of each macro. South of it, under the pins, a
# strip of the channel stays open for the tie cells and registers at the pins.
set halo [microns $::env(MACRO_HALO)]
foreach inst $column {
  set box [$inst getBBox]
  set top [expr {min([$box yMax] + $halo, [$core yMax])}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] $top
  odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $top
}

# Corridor east of the column
# Over a macro no layer runs north and south, so wires between channels cross the column at
# its ends. A corridor along the east core edge, free of cells, carries the ones that cross
# at the east end.
set corridor_west [[[lindex $column 0] getBBox] xMax]
odb::dbBlockage_create $block $corridor_west [$core yMin] [$core xMax] [$core yMax]

puts "Macros: [llength $column] placed in one column beside the east corridor"
