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
#
# Left to the legalizer, a buffer that repair drops over the banks goes to the nearest free site, wherever that is.
# On the release 1.4 run of cf8c2fe, six long-wire buffers (BUFx12f and BUFx16f) of nets from below the head table to
# the east column went 31 to 37 um outside their nets' pin boxes into the strip west of the head table (18.5, 144 um),
# where, stacked at the die's corner, they gave the grid report's worst VDD drop (24.4 mV against 18.9), and 14 more
# went 10 to 48 um outside (runs record Power grid, section Repair buffers). So, before each legalization, every cell
# that stands on no row is first moved to the nearest row site inside the pin box of its nets, widened by the margin
# below, so that the buffer stays on its net's path; only when that box holds no row site is the cell left to the
# legalizer alone.
set ::mandola_pull_margin 2.0   ;# um around the pin box

proc ::mandola_pull_into_rows {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($::mandola_pull_margin * $dbu)}]
    # Row spans by row bottom: {x_min x_max site_width}
    set spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }
    set moved 0
    set left 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lassign [$inst getLocation] x y
        set width [$master getWidth]
        set on_row 0
        if {[dict exists $spans $y]} {
            foreach span [dict get $spans $y] {
                lassign $span x0 x1
                if {$x >= $x0 && $x + $width <= $x1} { set on_row 1; break }
            }
        }
        if {$on_row} continue
        # The pin box of the cell's nets, without the cell itself
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [[$other getInst] getLocation] ox oy
                lappend xs $ox
                lappend ys $oy
            }
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    set pin_box [$bpin getBBox]
                    lappend xs [$pin_box xMin]
                    lappend ys [$pin_box yMin]
                }
            }
        }
        if {![llength $xs]} { incr left; continue }
        set bx0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
        set bx1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
        set by0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
        set by1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
        set best ""
        set best_distance 0
        dict for {row_y row_spans} $spans {
            if {$row_y < $by0 || $row_y > $by1} continue
            foreach span $row_spans {
                lassign $span x0 x1 site
                set low [expr {max($x0, $bx0)}]
                set high [expr {min($x1 - $width, $bx1)}]
                if {$low > $high} continue
                set cx [expr {min(max($x, $low), $high)}]
                set cx [expr {$x0 + (($cx - $x0) / $site) * $site}]
                if {$cx < $low} { incr cx $site }
                if {$cx > $high} continue
                set distance [expr {abs($cx - $x) + abs($row_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $cx $row_y]
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} { incr left; continue }
        $inst setLocation {*}$best
        incr moved
        utl::info FLW 950 [format "%s (%s) off the rows at (%.1f, %.1f) um: to (%.1f, %.1f) um in its nets' pin box" \
            [$inst getName] [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]]
    }
    utl::info FLW 951 "Cells off the rows before legalization: $moved moved into their nets' pin boxes, $left left to the legalizer."
}

rename ::detailed_placement ::detailed_placement_within_default
proc ::detailed_placement {args} {
    ::mandola_pull_into_rows
    ::detailed_placement_within_default -max_displacement {1500 300} {*}$args
}

# LAYER ADJUSTMENT
# At the platform's 0.25 on every layer, the incremental route after repair left one track of overflow in a few
# gcells at the mouth of the channel between banks 0 and 1, where crossbar wires, the scan enable trunk and repair
# buffers meet. M2 to M4 get 0.20, so the router has room there. A full route of that repaired placement had no
# overflow either way, after 10 extra iterations at 0.25 and 5 at 0.20.
set_global_routing_layer_adjustment M2-M4 0.20
