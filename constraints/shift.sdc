set mode shift
set constraints [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

source [file join $constraints clocks.sdc]
source [file join $constraints derates.sdc]
source [file join $constraints resets_test.sdc]
source [file join $constraints ingress.sdc]
source [file join $constraints egress.sdc]
source [file join $constraints crossings.sdc]
