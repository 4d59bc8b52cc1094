# SPARE CELLS
# Groups of unused cells on a staggered grid over the standard-cell area, for changes made later in metal alone.
# Every input is tied and every output left open. The gates and the tie cells are dont_touch, so that no repair
# resizes, buffers or removes them. The flops are left free of it, since a dont_touch flop stops the tree builder
# (ODB-0370); their clock pins are tied low, so no clock reaches them and no repair sees a path through them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A group must lie within 36 um of every point of the area. The pattern keeps its points within 30 um, which leaves
# 6 um for the group's own extent and for legalization.
set spare_reach [expr {30.0 * $dbu}]
set spare_edge [expr {2.0 * $dbu}]                  ;# group point inside the edges of the rows
set spare_sample [expr {1.0 * $dbu}]

# Kinds and count per group. The flops are the flow's scan flop, so that a used one joins a chain by wiring alone.
set spare_kinds {
    SDFHx1 3
    NAND2x1 3 NAND2x2 1
    NOR2x1 2 NOR2x2 1
    AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 AO21x1 2
    INVx1 2 INVx3 1
    BUFx2 4 BUFx4 1
}

# STANDARD-CELL AREA
# The area is that of the rows, which stop at every macro's halo. The crossbar channels between the banks have none.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::mandola_spare_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::mandola_spare_rows [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
}

proc mandola_spare_in_rows {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set index [expr {int(floor(($y - [$core yMin]) / $::mandola_spare_row_height))}]
    if {![dict exists $::mandola_spare_rows $index]} { return 0 }
    foreach span [dict get $::mandola_spare_rows $index] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { return 1 }
    }
    return 0
}
set ::mandola_spare_row_height $row_height

proc mandola_spare_free {x y margin} {
    foreach dx [list -$margin 0 $margin] {
        foreach dy [list -$margin 0 $margin] {
            if {![mandola_spare_in_rows [expr {$x + $dx}] [expr {$y + $dy}]]} { return 0 }
        }
    }
    return 1
}

set samples {}
set places {}
for {set y [expr {[$core yMin] + $spare_sample / 2}]} {$y < [$core yMax]} {set y [expr {$y + $spare_sample}]} {
    for {set x [expr {[$core xMin] + $spare_sample / 2}]} {$x < [$core xMax]} {set x [expr {$x + $spare_sample}]} {
        if {![mandola_spare_in_rows $x $y]} continue
        lappend samples [list $x $y]
        if {[mandola_spare_free $x $y $spare_edge]} { lappend places [list $x $y] }
    }
}

proc mandola_spare_uncovered {samples points reach} {
    set uncovered {}
    foreach sample $samples {
        lassign $sample x y
        set covered 0
        foreach point $points {
            if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $reach} { set covered 1; break }
        }
        if {!$covered} { lappend uncovered $sample }
    }
    return $uncovered
}

# GRID POINTS
# Rows of points, every other row offset by half the column step, so that the Manhattan diamonds of the points tile
# the area. Such a grid reaches (column step + row step) / 2, and the edge margin more at the edges. The steps are
# the fewest that divide the core evenly within the reach. Points off the rows move to the nearest free place, or
# are dropped within half a reach of another point.
proc mandola_spare_nearest {x y places} {
    set best [list $x $y]
    set best_distance -1
    foreach place $places {
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $place
            set best_distance $distance
        }
    }
    return $best
}

set x_first [expr {[$core xMin] + $spare_edge}]
set y_first [expr {[$core yMin] + $spare_edge}]
set width [expr {[$core dx] - 2 * $spare_edge}]
set height [expr {[$core dy] - 2 * $spare_edge}]
set best_count 0
for {set columns 1} {$columns <= 64} {incr columns} {
    for {set rows 1} {$rows <= 64} {incr rows} {
        if {($width / $columns + $height / $rows) / 2 + $spare_edge > $spare_reach} continue
        set count 0
        for {set row 0} {$row <= $rows} {incr row} {
            for {set column [expr {$row % 2}]} {$column <= $columns} {incr column 2} { incr count }
        }
        if {!$best_count || $count < $best_count} {
            set best_count $count
            set column_step [expr {$width / $columns}]
            set row_step [expr {$height / $rows}]
            set grid [list $columns $rows]
        }
    }
}
lassign $grid columns rows

set points {}
set moved {}
for {set row 0} {$row <= $rows} {incr row} {
    set y [expr {$y_first + $row * $row_step}]
    for {set column [expr {$row % 2}]} {$column <= $columns} {incr column 2} {
        set x [expr {$x_first + $column * $column_step}]
        if {[mandola_spare_free $x $y $spare_edge]} {
            lappend points [list $x $y]
            continue
        }
        set place [mandola_spare_nearest $x $y $places]
        set crowded 0
        foreach point $points {
            if {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1]) < $spare_reach / 2} {
                set crowded 1
            }
        }
        if {$crowded} continue
        lappend points $place
        lappend moved $place
    }
}

# A part of the area that the grid leaves bare gets a point of its own where it covers most of what is bare.
set added 0
while {[llength [set uncovered [mandola_spare_uncovered $samples $points $spare_reach]]]} {
    lassign [lindex $uncovered 0] ux uy
    set best ""
    set best_count 0
    foreach place $places {
        lassign $place px py
        if {abs($px - $ux) + abs($py - $uy) > $spare_reach} continue
        set count [expr {[llength $uncovered] - [llength [mandola_spare_uncovered $uncovered [list $place] $spare_reach]]}]
        if {$count > $best_count} {
            set best $place
            set best_count $count
        }
    }
    if {$best eq ""} { utl::error FLW 950 "No free place covers the spare sample point ($ux, $uy)." }
    lappend points $best
    incr added
}

# Moved points go again wherever the rest still cover the area.
set dropped 0
foreach place $moved {
    set index [lsearch -exact $points $place]
    set others [lreplace $points $index $index]
    if {![llength [mandola_spare_uncovered $samples $others $spare_reach]]} {
        set points $others
        incr dropped
    }
}

# GROUPS
# Each group is laid out in rows around its point, flops first, and the legalizer then moves it onto free sites.
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
set group_rows 4                                    ;# about 3 um wide

set group 0
set created 0
set untouchable {}
foreach place [lsort -real -index 1 [lsort -real -index 0 $points]] {
    lassign $place gx gy
    set cells {}
    foreach {kind count} $spare_kinds {
        set master [$db findMaster ${kind}_ASAP7_75t_L]
        if {$master eq "NULL"} { utl::error FLW 951 "No LVT master for spare kind $kind." }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
        }
    }

    # Flops on the low tie, clock included; gates on the high tie
    set high [odb::dbNet_create $block spare_${group}_high]
    set low [odb::dbNet_create $block spare_${group}_low]
    set high_cell [odb::dbInst_create $block $tie_high spare_${group}_TIEHI]
    set low_cell [odb::dbInst_create $block $tie_low spare_${group}_TIELO]
    [$high_cell findITerm H] connect $high
    [$low_cell findITerm L] connect $low
    foreach inst $cells {
        set net [expr {[string match SDFH* [[$inst getMaster] getName]] ? $low : $high}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { $iterm connect $net }
        }
    }
    lappend cells $high_cell $low_cell

    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    set row_width [expr {$width / $group_rows}]
    set x0 [expr {round($gx - $row_width / 2)}]
    set y [expr {round($gy - $group_rows * $row_height / 2)}]
    set x $x0
    foreach inst $cells {
        if {$x - $x0 >= $row_width} {
            set x $x0
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {![string match SDFH* [[$inst getMaster] getName]]} { lappend untouchable $inst }
        incr created
    }
    lappend untouchable $high $low
    incr group
}
utl::info FLW 952 [format "Spare cells: %d cells in %d groups. Grid of %.1f um columns and %.1f um rows, %d points moved onto the rows, %d of them dropped, %d added." \
    $created $group [expr {$column_step / $dbu}] [expr {$row_step / $dbu}] [llength $moved] $dropped $added]

# SUPPLY AND DONT_TOUCH
# global_connect skips dont_touch cells (ODB-0383), so the spares join the supply nets first.
global_connect
foreach object $untouchable { $object setDoNotTouch 1 }
