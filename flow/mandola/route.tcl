# PADDING
# The tree and repair legalize again, so the placement stage's spacing is set again
source [file join [file dirname [file normalize [info script]]] padding.tcl]

# CLOCK LAYERS
# Clock nets stay between M4 and M6, below the M7 straps that the bumps land on.
set_routing_layers -clock M4-M6

# LEGALIZATION AFTER REPAIR
# Repair after global routing buffers long nets along their routes, and some of those buffers land over the entry
# banks or in the full rows of the crossbar channels, more than the legalizer's default 500 sites and 100 rows from
# a free site (DPL-0036 on three buffers). The legalizer of this stage may move a cell farther.
rename ::detailed_placement ::detailed_placement_within_default
proc ::detailed_placement {args} {
    ::detailed_placement_within_default -max_displacement {1500 300} {*}$args
}

# LAYER ADJUSTMENT
# At the platform's 0.25 on every layer, the incremental route after repair left one track of overflow in a few
# gcells at the mouth of the channel between banks 0 and 1, where crossbar wires, the scan enable trunk and repair
# buffers meet. M2 to M4 get 0.20, so the router has room there. A full route of that repaired placement had no
# overflow either way, after 10 extra iterations at 0.25 and 5 at 0.20.
set_global_routing_layer_adjustment M2-M4 0.20
