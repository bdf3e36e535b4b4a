# After global placement: spare cells, then the scan chains that take in their flops
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
