# SPARE SPACING
# Legalized as they come, a group's 26 cells pack into about 5 um2 with every input tied, and on the first routed
# layout with spares the router was left with 217 violations, all beside one such group. Each spare keeps three free
# sites on either side, so a group spreads over about 2.5 times the area with logic between its cells.
set spare_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spare_cells [$inst getName] }
}
if {[llength $spare_cells]} {
    set_placement_padding -instances [get_cells $spare_cells] -left 3 -right 3
}

# WIDE AND-OR CELLS
# The completion unit's two 24-way result multiplexers map largely to OA33x2, OA222x2, AND4x1 and AND5x1, and the
# placer packs several hundred of them into a few hundred um2 at the south edge, each input a long wire from a
# context. The router left 297 of 389 violations there after five iterations, and these four cells sat beside 23 to
# 28% of the violations, against 2 to 4% for the other cells around, while pins and guides per 5 um bin there were
# no higher than in the context array. The hotspot is pin access between these cells, so each keeps two free sites
# on either side. On the integration run's placement that moved 1,733 cells by 2.2 um at most, for 1% more HPWL.
set wide_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(OA33x2|OA222x2|AND4x1|AND5x1)_ASAP7} [$master getName]]} { lappend wide_masters [$master getName] }
    }
}
set_placement_padding -masters $wide_masters -left 2 -right 2
