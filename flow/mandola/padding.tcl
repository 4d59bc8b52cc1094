# SPARE SPACING
# Legalized as they come, a group's 26 cells pack into about 5 um2 with every input tied, over 500 signal pins per
# 25 um2. Each spare keeps three free sites on either side, so a group spreads over about 2.5 times the area with logic
# between its cells.
set spare_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spare_cells [$inst getName] }
}
if {[llength $spare_cells]} {
    set_placement_padding -instances [get_cells $spare_cells] -left 3 -right 3
}
