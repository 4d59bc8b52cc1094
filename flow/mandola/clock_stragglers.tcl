# LEAF STRAGGLERS
# The tree builder's sink clustering can leave a sink far from its leaf buffer. On the release run's tree, a clock
# gate copy of the ingress (u_entry_1_gate.u_cell_copy7, at the west edge) hung on a leaf buffer 171 um away at the
# east edge together with three gates beside that buffer. Its registers came 40 ps after any other and set both the
# skew (100.3 ps at SS) and the insertion delay (359.2 ps) of clk_core, while no other sink stood more than 72 um
# from its buffer (runs record Clock trees, section Leaf stragglers). A sink further from its leaf buffer than the
# builder's cluster diameter is therefore moved to the nearest leaf buffer of the same clock that drives sinks of
# its kind (clock gates or registers), if that buffer is within the diameter. No buffer is added, so the branch
# nets above keep their load.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_diameter [expr {50 * $dbu}]                ;# the tree builder's -sink_clustering_max_diameter

proc mandola_centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc mandola_sink_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    # Buffers, and the inverters that the tree builder hangs on its nets as dummy loads, are no sinks.
    if {[$master isBlock] || [string match BUF* [$master getName]] || [string match *INV* [$master getName]]} {
        return ""
    }
    expr {[string match ICG* [$master getName]] ? "gate" : "register"}
}
# The clock port that a net hangs from, found through the buffers above it
proc mandola_clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Leaf buffers: tree buffers that drive registers or clock gates and no other buffer, with their place, clock and
# the kinds of sink they drive
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set kinds {}
    set branch 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[set kind [mandola_sink_kind $iterm]] ne ""} {
            lappend kinds $kind
        } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set branch 1
        }
    }
    if {$driver eq "" || $branch || ![string match clkbuf* [$driver getName]] || ![llength $kinds]} continue
    lappend leaves [list $net [mandola_centre_of $driver] [mandola_clock_root $net] [lsort -unique $kinds]]
}

set moved 0
set kept 0
foreach leaf $leaves {
    lassign $leaf net place root
    lassign $place bx by
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [set kind [mandola_sink_kind $iterm]] eq ""} continue
        lassign [mandola_centre_of [$iterm getInst]] x y
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {$distance <= $leaf_diameter} continue
        set best ""
        set best_distance $leaf_diameter
        foreach other $leaves {
            lassign $other other_net other_place other_root other_kinds
            if {$other_net eq $net || $other_root ne $root || $kind ni $other_kinds} continue
            lassign $other_place ox oy
            set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
            if {$other_distance < $best_distance} {
                set best $other_net
                set best_distance $other_distance
            }
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$best eq ""} {
            utl::warn FLW 941 "Leaf straggler $name stays on [$net getName]: no leaf buffer of $root within the diameter."
            incr kept
            continue
        }
        $iterm disconnect
        $iterm connect $best
        utl::info FLW 942 [format "Leaf straggler %s: %.1f um from the buffer of %s, moved to %s at %.1f um." $name \
            [expr {$distance / double($dbu)}] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
        incr moved
    }
}
utl::info FLW 943 "Leaf stragglers: $moved moved, $kept kept, [llength $leaves] leaf buffers."
