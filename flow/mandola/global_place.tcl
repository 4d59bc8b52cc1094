# The clock gates are copied before the chains are stitched, so that the scan enable tree reaches every copy.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $flow_dir mandola reset_place.tcl]
source [file join $flow_dir mandola clock_gates.tcl]
source [file join $flow_dir scan stitch.tcl]

# The new gate copies and buffers join the supply nets
global_connect
source [file join $flow_dir mandola spares.tcl]
