# Before global routing: the signal trees, then the spare cells kept clear
source [file join [file dirname [info script]] signal_trees.tcl]
source [file join [file dirname [info script]] spare_access.tcl]
