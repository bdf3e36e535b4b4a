# Scan flops in place of the plain ones
set block [ord::get_db_block]
set db [ord::get_db]
set twins [dict create {*}$::env(SCAN_FLOP_MAP)]

set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$enable_net eq "NULL"} {
  error "scan: port $::env(SCAN_ENABLE_PORT) has no net"
}

# Swap
# The cells' scan twins have other pins, so each flop is rebuilt under its own name with
# the same nets, and its scan enable on scan_en. The scan inputs stay open until the
# chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set master [$db findMaster [dict get $twins $plain]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm $::env(SCAN_ENABLE_PIN)] connect $enable_net
  if {$status ne "NONE"} {
    $scan setLocation $x $y
    $scan setPlacementStatus $status
  }
  incr swapped
}
puts "Scan: $swapped flops replaced by their scan twins"
