# SRAM clock pins off the register tree
# The SRAM clock pins are taken off the clock net here and fed after the tree from a short
# branch of their own (cts_post.tcl). The tree builder would balance them with the
# registers, and we want them clocked early, for hold margin at their inputs and more time
# on their read path.
set block [ord::get_db_block]
set source [[$block findBTerm $::env(SRAM_CLOCK_PORT)] getNet]
set pins_net [odb::dbNet_create $block $::env(SRAM_CLOCK_NET)]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $::env(SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $source} {
      error "cts_pre: [$inst getName]/$pin is not on the net of port $::env(SRAM_CLOCK_PORT)"
    }
    $iterm disconnect
    $iterm connect $pins_net
    incr moved
  }
}
puts "cts_pre: $moved SRAM clock pins moved to $::env(SRAM_CLOCK_NET)"

# Clock gates near their registers
# Placement puts a clock gate by its enable logic, and its registers can lie far from it,
# so the tree under the gate starts with a long trunk and its leaves come late. Each gate
# whose registers' median lies more than CLOCK_GATE_REACH away is moved there and
# legalized before the tree is built.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match $::env(CHECK_CLOCK_GATES) [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm $::env(CLOCK_GATE_OUTPUT)] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    continue
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -integer $xs] $middle]
  set y [lindex [lsort -integer $ys] $middle]
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > $::env(CLOCK_GATE_REACH)} {
    puts [format "cts_pre: %s moved %.0f um to the median of its %d registers" [$inst getName] $distance [llength $xs]]
    $inst setLocation $x $y
    incr gates_moved
  }
}
if {$gates_moved} {
  detailed_placement
}
puts "cts_pre: $gates_moved clock gates moved to their registers"

# Estimates for the tree
# The layer values price the long clock trunks up to 80 ps a stage slower than
# extraction, which misleads the tree builder's skew and the clk_ctl balance, so both work
# on estimates from the extraction rules. cts_post.tcl gives the layer values back for
# repair.
if {![info exists ::env(ESTIMATE_RULES_HOOK)] || ![file exists $::env(ESTIMATE_RULES_HOOK)]} {
  error "cts_pre: no estimate hook (ESTIMATE_RULES_HOOK)"
}
source $::env(ESTIMATE_RULES_HOOK)
