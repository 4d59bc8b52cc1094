# BUMP ARRAY
# The micro-bumps land on the block's M7 straps, 50 um apart per rail in x and y under 16 um pads, VSS offset from
# VDD by half a pitch in both. The first VDD bump sits 25 um in from the core's west edge and 31 um in from its south
# edge. The rows are raised 6 um off the half-pitch position so that a VDD row crosses both row-store halves near
# their centres (y = 83 and 133 um against centres at 83 and 128 um) with VSS rows 25 um to either side: of the
# three positions tried on the second full run's placed database (0, +6 and +12 um), +6 gave the lowest drop over
# both rails (the runs record Power grid, section Bump rows). The grid (flow/mandola/pdn.tcl) and the feed points
# (scripts/bump_sources.tcl) both read this file, so the straps under the pads and the feed points follow one array.
set mandola_bump_pitch 50.0
set mandola_bump_pad 16.0
set mandola_bump_first_vdd {25.0 31.0}   ;# from the core's south-west corner, um

# Bump centres of one rail over the die, in um: {x y} pairs, rows from south to north.
proc mandola_bump_sites {net_name block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set pitch $::mandola_bump_pitch
    lassign $::mandola_bump_first_vdd first_x first_y
    set x0 [expr {[$core xMin] / $dbu + $first_x}]
    set y0 [expr {[$core yMin] / $dbu + $first_y}]
    if {$net_name eq "VSS"} {
        set x0 [expr {$x0 + $pitch / 2}]
        set y0 [expr {$y0 + $pitch / 2}]
    }
    # Back to the first site on the die, then every site whose centre lies on the die
    set x0 [expr {$x0 - $pitch * floor(($x0 - [$die xMin] / $dbu) / $pitch)}]
    set y0 [expr {$y0 - $pitch * floor(($y0 - [$die yMin] / $dbu) / $pitch)}]
    set sites {}
    for {set y $y0} {$y <= [$die yMax] / $dbu} {set y [expr {$y + $pitch}]} {
        for {set x $x0} {$x <= [$die xMax] / $dbu} {set x [expr {$x + $pitch}]} { lappend sites [list $x $y] }
    }
    return $sites
}
