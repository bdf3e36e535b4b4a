# Wire parasitics for the flow's estimates, per corner
# Sign-off extracts the slow corner with 12% more wire capacitance than the kit's nominal
# rules and the fast corner with 12% less, so repair estimates each corner the same way.
source $::env(PLATFORM_DIR)/setRC.tcl
set platform [open $::env(PLATFORM_DIR)/setRC.tcl]
set layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} [read $platform]]
close $platform
if {![llength $layers]} {
  error "parasitics: no layer values in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach {corner scale} $::env(CORNER_WIRE_SCALE) {
  foreach {line layer resistance capacitance} $layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
