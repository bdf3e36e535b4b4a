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

# Vias
# The platform's values are a tenth of the technology LEF's resistance per cut, with which
# sign-off extracts, so the estimates take the LEF's. The clock trees' balance follows them.
set lef [open $::env(TECH_LEF)]
set cuts {}
set layer ""
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $lef
if {![dict size $cuts]} {
  error "parasitics: no cut resistance in $::env(TECH_LEF)"
}
dict for {layer ohms} $cuts {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
