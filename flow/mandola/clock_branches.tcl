# BRANCH BUFFERS
# On the first release 1.4 run the tree builder left the level-4 buffer clkbuf_4_15__f_clk_core at (135.9, 55.4) um,
# 36 um west of its driver and 60 to 75 um from its 13 leaf buffers in the channel between the last bank and the row
# store, and its sibling clkbuf_4_14 likewise 71 um from the centroid of its loads. The leaves of that branch saw
# 182 ps of slew, and their registers set both the skew (131.3 ps at SS) and the insertion delay (373.7 ps) of
# clk_core (runs record Clock trees). Every other branch buffer stood within 37 um of the centroid of its loads. A tree
# buffer that drives another tree buffer and stands more than 40 um from the centroid of its loads is therefore moved
# to the point that makes its longest wire shortest: the centre, in Manhattan distance, of its driver and its loads,
# if that shortens the longest wire by more than 10 um. The others keep the place that the builder balanced. Branch
# buffers go deepest first, so that a buffer's loads stand where they end before it is placed, and a second pass
# follows the moves of the drivers. The moved buffers are legalized with the rest of the placement. On that run's
# tree database this moved clkbuf_4_14 and clkbuf_4_15 and nothing else, and the estimated clk_core insertion delay
# at SS went from 251.2-374.6 ps to 251.2-335.0 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set branch_step [expr {10 * $dbu}]
set branch_off [expr {40 * $dbu}]

proc mandola_branch_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc mandola_is_tree_buffer {inst} {
    expr {[string match clkbuf* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

# Branch buffers with their depth below the clock port
set branches {}
foreach inst [$block getInsts] {
    if {![mandola_is_tree_buffer $inst]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set drives_buffer 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [mandola_is_tree_buffer [$iterm getInst]]} { set drives_buffer 1 }
    }
    if {!$drives_buffer} continue
    set depth 0
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && $depth < 32} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        incr depth
        set net [[$driver findITerm A] getNet]
    }
    lappend branches [list $depth $inst]
}
set branches [lsort -integer -decreasing -index 0 $branches]

set moved 0
foreach pass {1 2} {
    foreach entry $branches {
        set inst [lindex $entry 1]
        # The driver's output pin and the loads' input pins, by their cells' centres
        set points {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend points [mandola_branch_centre [$iterm getInst]] }
        }
        set load_count [llength $points]
        set input_net [[$inst findITerm A] getNet]
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal]} { lappend points [mandola_branch_centre [$iterm getInst]] }
        }
        foreach bterm [$input_net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {$load_count == 0 || [llength $points] == $load_count} continue
        # Centre under the Manhattan metric: the middle of the points' spans along x + y and x - y
        set u_low Inf; set u_high -Inf; set v_low Inf; set v_high -Inf
        foreach point $points {
            lassign $point x y
            set u_low [expr {min($u_low, $x + $y)}]
            set u_high [expr {max($u_high, $x + $y)}]
            set v_low [expr {min($v_low, $x - $y)}]
            set v_high [expr {max($v_high, $x - $y)}]
        }
        set u [expr {($u_low + $u_high) / 2.0}]
        set v [expr {($v_low + $v_high) / 2.0}]
        set target_x [expr {round(($u + $v) / 2.0)}]
        set target_y [expr {round(($u - $v) / 2.0)}]
        lassign [mandola_branch_centre $inst] x y
        set before 0
        set after 0
        foreach point $points {
            lassign $point px py
            set before [expr {max($before, abs($px - $x) + abs($py - $y))}]
            set after [expr {max($after, abs($px - $target_x) + abs($py - $target_y))}]
        }
        # Only a buffer far from the centroid of its loads moves
        set sx 0.0
        set sy 0.0
        foreach point [lrange $points 0 [expr {$load_count - 1}]] {
            lassign $point px py
            set sx [expr {$sx + $px}]
            set sy [expr {$sy + $py}]
        }
        set off [expr {abs($sx / $load_count - $x) + abs($sy / $load_count - $y)}]
        if {$off <= $branch_off || $before - $after <= $branch_step} continue
        set box [$inst getBBox]
        $inst setLocation [expr {$target_x - ([$box xMax] - [$box xMin]) / 2}] \
            [expr {$target_y - ([$box yMax] - [$box yMin]) / 2}]
        $inst setPlacementStatus PLACED
        utl::info FLW 946 [format "Branch buffer %s (pass %d, %d loads): longest wire %.1f um at (%.1f, %.1f), %.1f um\
            at (%.1f, %.1f)." [$inst getName] $pass $load_count [expr {$before / double($dbu)}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$after / double($dbu)}] \
            [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]]
        incr moved
    }
}
utl::info FLW 947 "Branch buffers: $moved moves of [llength $branches] buffers."
detailed_placement
check_placement -verbose
