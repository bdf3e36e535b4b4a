# Buffer trees rebuilt before global routing
# The clock tree moves every clock gate towards the registers that it clocks, by up to a
# millimetre, so the scan_en leaves built at global placement no longer lie near their
# loads. Every tree is built again on the final places and its new cells legalized.
source [file join [file dirname [info script]] signal_trees.tcl]
detailed_placement
check_placement -verbose
