# PADDING
source [file join [file dirname [file normalize [info script]]] padding.tcl]

# SETUP REPAIR
# Clocks are still ideal here. The tree stage repairs again with propagated clocks, so the margin stays small.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
optimize_mirroring
utl::info FLW 901 "Placement violations after setup repair [check_placement -verbose]."
estimate_parasitics -placement

# SUPPLY
# Buffers and resized cells from placement join the supply nets
global_connect
