# Paths that the design review asks figures of, in a routed layout at each corner, in one
# mode (SIGNOFF_MODE), on sign-off's extraction of the same layout (SPEF_DIR): hold at the
# SRAM inputs, which need the most, and setup and hold between clk and clk_ctl, which
# carry the ports' 50 ps on top of the uncertainty.
source [file join [file dirname [info script]] load_timing.tcl]
set_propagated_clock [all_clocks]
set inputs {}
foreach pin [get_pins -hierarchical $::env(SRAM_PINS)] {
  if {[get_property $pin direction] eq "input" && ![string match *_CLK [get_full_name $pin]]} {
    lappend inputs $pin
  }
}
if {![llength $inputs]} {
  error "report_paths: no SRAM input matches $::env(SRAM_PINS)"
}
foreach corner {slow fast} {
  with_output_to_variable text {report_checks -path_delay min -corner $corner -to $inputs -digits 3}
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "report_paths: no hold slack to the SRAM inputs at the $corner corner"
  }
  puts [format "SRAM inputs, %s mode, %s corner: %d pins, worst hold slack %.3f ns" \
    $::env(SIGNOFF_MODE) $corner [llength $inputs] $slack]
  puts $text
}

proc worst {text what} {
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "report_paths: no slack for $what"
  }
  return $slack
}
foreach corner {slow fast} {
  foreach {from to} {clk clk_ctl clk_ctl clk} {
    foreach {delay kind} {max setup min hold} {
      with_output_to_variable text {
        report_checks -path_delay $delay -corner $corner -from [get_clocks $from] -to [get_clocks $to] -digits 3
      }
      puts [format "%s to %s, %s mode, %s corner: worst %s slack %.3f ns" \
        $from $to $::env(SIGNOFF_MODE) $corner $kind [worst $text "$kind from $from to $to"]]
    }
  }
}
