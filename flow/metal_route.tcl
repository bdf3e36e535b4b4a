# Routing of the touched nets in the scratch layout, every other net held as special wiring

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]

set open {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend open [$net getName]
  }
}
puts "Route: [llength $open] nets to route"

# Global and detailed routing
source [file join [file dirname [info script]] fastroute.tcl]
global_route -verbose
detailed_route -output_drc $::env(ROUTE_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1

# Antennas
# Only the routed nets are judged. The held nets passed in the base, and as special wiring
# the checker reads some of them as violations (five in A1's first route, none touched).
set antennas 0
set report [open $::env(ROUTE_ANTENNAS) w]
foreach name $open {
  set count [check_antennas -net $name -report_file $::env(ROUTE_ANTENNAS).net]
  if {$count > 0} {
    set net_report [open $::env(ROUTE_ANTENNAS).net]
    puts $report [read $net_report]
    close $net_report
  }
  incr antennas $count
}
close $report
file delete -force $::env(ROUTE_ANTENNAS).net
puts "Route: $antennas antenna violations on the routed nets"

# Result
set routed 0
foreach name $open {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    incr routed
  }
}
set violations 0
if {[file exists $::env(ROUTE_DRC)]} {
  set report [open $::env(ROUTE_DRC)]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "Route: $routed of [llength $open] nets routed, $violations violations"
write_def $::env(ROUTED_DEF)
if {$routed != [llength $open] || $violations || $antennas} {
  error "metal_route: $routed of [llength $open] nets routed, $violations violations, $antennas antenna violations"
}
