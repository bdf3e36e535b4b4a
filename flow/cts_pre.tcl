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

# Estimates for the tree
# The layer values price the long clock trunks up to 80 ps a stage slower than
# extraction, which misleads the tree builder's skew and the clk_ctl balance, so both work
# on estimates from the extraction rules. cts_post.tcl gives the layer values back for
# repair.
if {![info exists ::env(ESTIMATE_RULES_HOOK)] || ![file exists $::env(ESTIMATE_RULES_HOOK)]} {
  error "cts_pre: no estimate hook (ESTIMATE_RULES_HOOK)"
}
source $::env(ESTIMATE_RULES_HOOK)
