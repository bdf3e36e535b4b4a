# Extraction of the routed layout at each corner, with sign-off's rules and scaling
# One extraction with the rules file that sign-off uses and the technology LEF's cut
# resistances gives the nominal parasitics. Each corner's copy then scales capacitance as
# sign-off does, by the unit line of the SPEF (CORNER_WIRE_SCALE), and keeps resistance.
# The layout comes as DEF, with the LEF files that it was built from.
foreach lef $::env(EXTRACTION_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set lef [open $::env(TECH_LEF)]
set layer ""
set cuts 0
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    incr cuts
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $lef
if {!$cuts} {
  error "extract_corners: no cut resistance in $::env(TECH_LEF)"
}

file mkdir $::env(EXTRACTION_DIR)
set nominal [file join $::env(EXTRACTION_DIR) nominal.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $nominal

# Corner copies
set input [open $nominal]
set text [read $input]
close $input
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text -> unit scale_name]} {
  error "extract_corners: no *C_UNIT line in $nominal"
}
foreach {corner scale} $::env(CORNER_WIRE_SCALE) {
  set copy [regsub -line {^\*C_UNIT\s+\S+\s+(\S+)\s*$} $text "*C_UNIT [expr {$unit * $scale}] \\1"]
  set output [open [file join $::env(EXTRACTION_DIR) $corner.spef] w]
  puts -nonewline $output $copy
  close $output
  puts "extract_corners: $corner.spef with capacitance scaled by $scale"
}
file delete $nominal
