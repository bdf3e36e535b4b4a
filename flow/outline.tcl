# Block outline from the synthesized netlist

# A frozen outline
# Once the RTL is frozen the outline stands in config.mk (DIE_AREA and CORE_AREA), and
# this script leaves it alone.
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  puts "Outline: frozen at die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Flops count at the area of their scan twins, which replace them after the floorplan.
set twins [dict create {*}$::env(SCAN_FLOP_MAP)]
set db [ord::get_db]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name]} {
    set master [$db findMaster [dict get $twins $name]]
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Outline
# A rectangle twice as tall as wide, whose core (the die less the margin all round, on the
# site grid) holds the cells and macros at the target utilization.
set site NULL
foreach library [[ord::get_db] getLibs] {
  if {$site eq "NULL"} {
    set site [$library findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set target [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set margin $::env(OUTLINE_MARGIN)
set aspect $::env(OUTLINE_ASPECT)
set width [expr {ceil(sqrt($area / $target / $aspect))}]
while 1 {
  set height [expr {$aspect * $width}]
  set llx [expr {ceil($margin / $site_width) * $site_width}]
  set lly [expr {ceil($margin / $row_height) * $row_height}]
  set urx [expr {$llx + floor(($width - $margin - $llx) / $site_width) * $site_width}]
  set ury [expr {$lly + floor(($height - $margin - $lly) / $row_height) * $row_height}]
  if {$area / (($urx - $llx) * ($ury - $lly)) <= $target} {
    break
  }
  set width [expr {$width + 1}]
}

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [lmap value [list $llx $lly $urx $ury] {format %.2f $value}]
puts [format "Outline: %.0f um2 of cells and macros, die %.0f x %.0f um, core %s, utilization %.2f%%" \
  $area $width $height $::env(CORE_AREA) [expr {100 * $area / (($urx - $llx) * ($ury - $lly))}]]
