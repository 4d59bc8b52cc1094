# SPARE SPACING
# Legalized as they come, a group's 26 cells pack into about 5 um2 with every input tied, and on the first routed
# layout with spares the router was left with 217 violations, all beside one such group. Each spare keeps three free
# sites on either side, so a group spreads over about 2.5 times the area with logic between its cells.
set spare_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spare_cells [$inst getName] }
}
set_placement_padding -instances [get_cells $spare_cells] -left 3 -right 3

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
