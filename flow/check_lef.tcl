# Read-back of the handed-over abstract LEF against the routed layout

set failures 0
proc fail {text} {
  incr ::failures
  puts "Views: FAIL $text"
}

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
read_lef $::env(CHECK_LEF)

# Macro of the block
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster sussex_dmc]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "Views: no macro sussex_dmc in $::env(CHECK_LEF)"
}

# Outline
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
puts [format "Views: LEF outline %.3f x %.3f um, layout %.3f x %.3f um" $width $height $die_width $die_height]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fail "LEF outline differs from the layout's die"
}

# Pins
# Every port of the layout must be a LEF pin with a shape on the layer and at the place
# of the layout's pin, and the LEF may have no other signal pin.
set signal_pins 0
set supply_pins 0
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    if {[incr wrong] <= 10} { fail "port $name has no LEF pin" }
    continue
  }
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
  set layout_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set lef_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      lappend lef_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $lef_shapes]} {
    if {[incr wrong] <= 10} { fail "LEF pin $name has no shape" }
    continue
  }
  # Each of the layout's pin shapes must lie inside one LEF shape on its layer
  foreach shape $layout_shapes {
    lassign $shape layer x0 y0 x1 y1
    set inside 0
    foreach lef $lef_shapes {
      lassign $lef lef_layer lx0 ly0 lx1 ly1
      if {$lef_layer eq $layer && $lx0 <= $x0 && $ly0 <= $y0 && $lx1 >= $x1 && $ly1 >= $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      if {[incr wrong] <= 10} { fail "port $name: layout shape $shape is in no LEF shape" }
      break
    }
  }
}
set extra 0
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    if {[incr extra] <= 10} { fail "LEF pin [$mterm getName] is no port of the layout" }
  }
}
puts "Views: LEF pins, $signal_pins signal and $supply_pins supply ports of the layout, $wrong wrong, $extra extra"

if {$failures > 0} {
  error "Views: $failures faults in [file tail $::env(CHECK_LEF)]"
}
puts "Views: PASS [file tail $::env(CHECK_LEF)]"
