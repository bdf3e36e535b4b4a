# Scratch layout for routing a metal revision's touched nets

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

set touched [dict create]
set input [open $::env(METAL_TOUCHED)]
foreach name [split [string trim [read $input]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "metal_scratch: touched net $name is not in $::env(METAL_DEF)"
  }
  dict set touched $name 1
}
close $input
if {![dict size $touched]} {
  error "metal_scratch: no touched nets in $::env(METAL_TOUCHED)"
}

# Spare cells open
# The base kept its routing off the spare cells with obstructions, which the touched nets
# must cross to reach the spare pins.
set opened 0
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr opened
}
puts "Scratch: $opened obstructions over spare cells taken off"

# Held nets
# The router moves the neighbours and clock trunks of the nets it routes, FIXED wires and
# dont_touch included, so every other net becomes special, with its shapes as special wiring.
set held 0
set bare 0
set shapes 0
set patches 0
set grown 0
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid % 2 == 0} {
  error "metal_scratch: a manufacturing grid of $grid units leaves odd patches odd"
}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    incr bare
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      # A via shape is its outline; the via's origin lies that far inside it.
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$box xMin] - [$outline xMin]}] [expr {[$box yMin] - [$outline yMin]}] NONE
    } else {
      # The DEF writer gives a special rectangle as a path of even width, which a patch
      # that is odd both ways is not. Such a patch goes in as two rectangles, each one
      # grid step shorter on its long side, which overlap to the exact shape.
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set layer [$shape getTechLayer]
      if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        if {max($x2 - $x1, $y2 - $y1) <= $grid} {
          # One grid step square can't be split, so it grows by a step.
          odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 + $grid}] $y2 NONE
          incr grown
        } elseif {$x2 - $x1 >= $y2 - $y1} {
          odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - $grid}] $y2 NONE
          odb::dbSBox_create $swire $layer [expr {$x1 + $grid}] $y1 $x2 $y2 NONE
        } else {
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - $grid}] NONE
          odb::dbSBox_create $swire $layer $x1 [expr {$y1 + $grid}] $x2 $y2 NONE
        }
        incr patches
      } else {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Scratch: $held nets held as special wiring ($shapes shapes, $patches patches split, $grown grown), $bare held without wires, [dict size $touched] left to route"

write_def $::env(SCRATCH_DEF)
