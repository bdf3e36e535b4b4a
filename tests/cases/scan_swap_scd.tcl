# Bad layout for the scan shift check: two neighbouring flops of one chain swap their
# scan data nets, so the first feeds itself and drops out of the chain
# (make scan-shift-cases)
# Fails with: scan flops on no chain: 1
set block [ord::get_db_block]

set found 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [incr found] == 1000} {
      set first_net [[$inst findITerm SCD] getNet]
      set second [$iterm getInst]
      [$inst findITerm SCD] connect $q_net
      [$second findITerm SCD] connect $first_net
      puts "Case: [$inst getName] and [$second getName] swap their scan data nets"
      return
    }
  }
}
error "case: no flop feeds another's scan data pin directly"
