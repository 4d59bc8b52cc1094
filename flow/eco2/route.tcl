# SETTINGS
set db_in $::env(ECO2_DB_IN)
set db_out $::env(ECO2_DB_OUT)
set platform $::env(ECO2_PLATFORM)
set work $::env(ECO2_WORK)
set max_layer M4
if {[info exists ::env(ECO2_MAX_LAYER)] && $::env(ECO2_MAX_LAYER) ne ""} {
    set max_layer $::env(ECO2_MAX_LAYER)
}
# Nets that gain a pin keep their wiring and get a branch unless this is set to reroute
set tap_mode branch
if {[info exists ::env(ECO2_TAP_MODE)] && $::env(ECO2_TAP_MODE) ne ""} {
    set tap_mode $::env(ECO2_TAP_MODE)
}
set script_folder [file dirname [file normalize [info script]]]
file mkdir $work
set start [clock seconds]

read_db $db_in
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
write_def $work/input.def

# SHAPE HELPERS
set ::via_count 0
# A wire as a list of {layer x1 y1 x2 y2 level}, with each via given as its boxes on its own layers
proc wire_boxes {wire} {
    set boxes {}
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set point [$path_shape cget -point]
                set x [$point getX]
                set y [$point getY]
                incr ::via_count
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] [[$via getTopLayer] getRoutingLevel] \
                        v$::via_count]
                }
            } else {
                set layer [$shape getTechLayer]
                lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                    [$layer getRoutingLevel]]
            }
        }
    }
    return $boxes
}

proc top_level_of {boxes} {
    set level 0
    foreach box $boxes {
        set level [expr {max($level, [lindex $box 5])}]
    }
    return $level
}

proc overlaps {a b} {
    expr {[lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]
          && [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4]}
}

# A pin as its own shapes
proc pin_boxes {iterm} {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] 0]
    }
    return $boxes
}

proc bterm_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
        }
    }
    return $boxes
}

proc touches {wire_boxes pin_boxes} {
    foreach pin $pin_boxes {
        foreach box $wire_boxes {
            if {[lindex $box 0] eq [lindex $pin 0] && [overlaps $box $pin]} { return 1 }
        }
    }
    return 0
}

# Connectivity of a net's wire: every pin must end in one group of touching boxes
proc find_root {name} {
    upvar parent parent
    while {$parent($name) ne $name} {
        set parent($name) $parent($parent($name))
        set name $parent($name)
    }
    return $name
}

proc is_connected {net} {
    set wire [$net getWire]
    set nodes {}
    if {$wire ne "NULL"} {
        foreach box [wire_boxes $wire] { lappend nodes [list [lindex $box 6] $box] }
    }
    set pins 0
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach box [pin_boxes $iterm] { lappend nodes [list p$pins $box] }
        incr pins
    }
    foreach bterm [$net getBTerms] {
        foreach box [bterm_boxes $bterm] { lappend nodes [list p$pins $box] }
        incr pins
    }
    if {$pins < 2} { return 1 }
    array set parent {}
    set index 0
    foreach node $nodes {
        set parent($index) $index
        incr index
    }
    # Boxes of one pin or one via belong together
    array set first {}
    set index 0
    foreach node $nodes {
        set tag [lindex $node 0]
        if {$tag ne ""} {
            if {[info exists first($tag)]} {
                set parent([find_root $index]) [find_root $first($tag)]
            } else {
                set first($tag) $index
            }
        }
        incr index
    }
    set by_layer [dict create]
    set index 0
    foreach node $nodes {
        dict lappend by_layer [lindex $node 1 0] [list [lindex $node 1 1] $index [lindex $node 1]]
        incr index
    }
    dict for {layer items} $by_layer {
        set items [lsort -integer -index 0 $items]
        set count [llength $items]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $items $i] x1 a box_a
            set x2 [lindex $box_a 3]
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $items $j] bx1 b box_b
                if {$bx1 > $x2} break
                if {[overlaps $box_a $box_b]} {
                    set parent([find_root $a]) [find_root $b]
                }
            }
        }
    }
    set roots {}
    foreach tag [array names first p*] {
        set root [find_root $first($tag)]
        if {[lsearch $roots $root] < 0} { lappend roots $root }
    }
    return [expr {[llength $roots] == 1}]
}

# CHANGED NETS
set listed [dict create]
set channel [open $::env(ECO2_NETS)]
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 960 "ECO 2 route: net $name of the list is not in the database."
    }
    if {[$net isSpecial]} {
        utl::error FLW 961 "ECO 2 route: net $name is a special net."
    }
    dict set listed [$net getName] $net
}
close $channel

# ROUTE MODE OF EACH CHANGED NET
# A kept wire that still reaches a pin of another net (a pin moved off the net) is stale and is routed again.
# A wire that reaches only its own net's pins keeps its shapes, and the pins it misses get a branch.
set all_pin_boxes {}
set wired {}
dict for {name net} $listed {
    if {[$net getWire] ne "NULL"} { lappend wired $net }
}
set foreign [dict create]
if {[llength $wired]} {
    set wire_sets [dict create]
    set wire_extents [dict create]
    foreach net $wired {
        set boxes [wire_boxes [$net getWire]]
        dict set wire_sets [$net getName] $boxes
        set extent [lindex $boxes 0]
        foreach box $boxes {
            lassign $extent layer x1 y1 x2 y2
            set extent [list x [expr {min($x1, [lindex $box 1])}] [expr {min($y1, [lindex $box 2])}] \
                [expr {max($x2, [lindex $box 3])}] [expr {max($y2, [lindex $box 4])}] 0]
        }
        dict set wire_extents [$net getName] $extent
    }
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        set inst_rect [list x [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax] 0]
        foreach net $wired {
            set name [$net getName]
            if {![overlaps [dict get $wire_extents $name] $inst_rect]} continue
            set near 0
            foreach box [dict get $wire_sets $name] {
                if {[overlaps $box $inst_rect]} { set near 1; break }
            }
            if {!$near} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq $net} continue
                set pin_net [$iterm getNet]
                if {$pin_net ne "NULL" && [$pin_net isSpecial]} continue
                if {[touches [dict get $wire_sets $name] [pin_boxes $iterm]]} {
                    dict lappend foreign $name "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
}

set mode [dict create]
set new_pins [dict create]
set failed 0
dict for {name net} $listed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        dict set mode $name route
        utl::info FLW 962 "ECO 2 route: $name has no wire and is routed."
        continue
    }
    set boxes [dict get $wire_sets $name]
    set level [top_level_of $boxes]
    set top_name [[$tech findRoutingLayer $level] getName]
    set missed {}
    set missed_ports 0
    foreach iterm [$net getITerms] {
        if {![touches $boxes [pin_boxes $iterm]]} { lappend missed $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {![touches $boxes [bterm_boxes $bterm]]} { incr missed_ports }
    }
    if {![dict exists $foreign $name] && $missed_ports == 0 && [llength $missed] == 0} {
        dict set mode $name keep
        utl::info FLW 963 "ECO 2 route: $name reaches all its pins and keeps its wire (top layer $top_name)."
    } elseif {![dict exists $foreign $name] && $missed_ports == 0 && $tap_mode eq "branch"} {
        dict set mode $name branch
        dict set new_pins $name $missed
        set names {}
        foreach iterm $missed { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        utl::info FLW 964 "ECO 2 route: $name keeps its wire (top layer $top_name) and gets a branch to $names."
    } elseif {$level > $top_level} {
        dict set mode $name blocked
        set reason "it gains pins"
        if {[dict exists $foreign $name]} { set reason "its wire reaches [join [dict get $foreign $name] {, }]" }
        utl::warn FLW 965 "ECO 2 route: $name must be routed again ($reason), but its wire uses $top_name,\
            above $max_layer. Choose another net there."
        set failed 1
    } else {
        dict set mode $name reroute
        set reason "it gains pins"
        if {[dict exists $foreign $name]} { set reason "its wire reaches [join [dict get $foreign $name] {, }]" }
        utl::info FLW 966 "ECO 2 route: $name is routed again ($reason); its old wire uses up to $top_name."
    }
}
if {$failed} {
    utl::error FLW 967 "ECO 2 route: a changed net can't be routed again below $max_layer."
}

# DONT_TOUCH FLAGS
# Pins move between nets during the session, which dont_touch forbids, so the flags are lifted and set back.
set untouch_insts {}
set untouch_nets {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend untouch_insts $inst
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend untouch_nets $net
    }
}

# HELD WIRING
# Every other net becomes special for the session, with its shapes copied as special wires, so that the router
# treats them as fixed and can neither move nor rip them. The original wire is detached and attached again
# afterwards, which keeps its encoding exactly. Nets that gain a branch are held the same way. Their global
# routing guides are set aside as well, since the router stops on a guide above its top layer (DRT-0155).
set held {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $listed $name] && [dict get $mode $name] ni {keep branch}} continue
    set wire [$net getWire]
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]]
        odb::dbGuide_destroy $guide
    }
    lappend held [list $net $wire $guides]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set path_itr [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
                } else {
                    # Not NONE, so the router reads the box as it is and adds no end extension
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] STRIPE
                }
                incr held_shapes
            }
        }
        $wire detach
    }
    $net setSpecial
}
utl::info FLW 968 "ECO 2 route: [llength $held] nets held as special wiring ($held_shapes shapes)."

# BRANCH NETS
# The new pins of a kept net go to a net of their own, with the nearest pin that the old wire reaches as anchor.
set branches [dict create]
set index 0
dict for {name net} $listed {
    if {[dict get $mode $name] ne "branch"} continue
    set missed [dict get $new_pins $name]
    set sx 0
    set sy 0
    foreach iterm $missed {
        set box [$iterm getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set cx [expr {$sx / [llength $missed]}]
    set cy [expr {$sy / [llength $missed]}]
    set anchor ""
    set best 0
    foreach iterm [$net getITerms] {
        if {[lsearch $missed $iterm] >= 0} continue
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
        if {$anchor eq "" || $distance < $best} {
            set anchor $iterm
            set best $distance
        }
    }
    set branch [odb::dbNet_create $block eco2_branch_$index]
    $branch setSigType [$net getSigType]
    foreach iterm [concat $missed [list $anchor]] {
        $iterm disconnect
        $iterm connect $branch
    }
    dict set branches $name [list $branch [concat $missed [list $anchor]]]
    utl::info FLW 969 "ECO 2 route: branch of $name anchored on\
        [[$anchor getInst] getName]/[[$anchor getMTerm] getName], [expr {$best / 1000.0}] um from its new pins."
    incr index
}

# STALE WIRES
dict for {name net} $listed {
    if {[dict get $mode $name] eq "reroute" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# KEEP-OUTS
# Boxes that the new wires must avoid, one per line as LAYER X1 Y1 X2 Y2 in microns. Held wires are special for the
# router, which then does not see their end-of-line keep-outs, so sign-off's own check can find a new wire too close
# to a held line end. Such a place gets a box here, and the boxes are removed again before the database is written.
set keepouts {}
if {[info exists ::env(ECO2_KEEPOUTS)] && $::env(ECO2_KEEPOUTS) ne ""} {
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $::env(ECO2_KEEPOUTS)]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 5} { error "eco2: cannot read keep-out line '$line'" }
        lassign $line layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "eco2: no layer $layer_name" }
        lappend keepouts [odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    }
    close $channel
    utl::info FLW 978 "ECO 2 route: [llength $keepouts] keep-out boxes for the new wires."
}

# GLOBAL ROUTE
# Layer adjustments as in the flow's global routing. Clock nets share the signal layers here, since the flow's
# clock range starts at M4.
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) $max_layer
set ::env(MIN_CLK_ROUTING_LAYER) M2
source $platform/fastroute.tcl
set_global_routing_layer_adjustment M2-$max_layer 0.20
global_route -congestion_report_file $work/congestion.rpt -verbose

# DETAILED ROUTE
# The routed database keeps the access points of every pin, and no cell has moved, so pin access is not run
# again. Run again on this database, it ends in a crash while writing its access points back
# (dbITerm::setAccessPoint, signal 11).
set route_log $work/detailed_route.log
tee -file $route_log [list detailed_route -no_pin_access -output_drc $work/route_drc.rpt -verbose 1]
set channel [open $route_log]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $channel]]
close $channel
set violations [lindex $counts end]
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

# BRANCHES BACK ON THEIR NETS
set branch_wires [dict create]
set branch_connected [dict create]
dict for {name entry} $branches {
    lassign $entry branch pins
    set net [dict get $listed $name]
    dict set branch_wires $name [expr {[$branch getWire] eq "NULL" ? {} : [wire_boxes [$branch getWire]]}]
    dict set branch_connected $name [is_connected $branch]
}

# HELD WIRING BACK
foreach entry $held {
    lassign $entry net wire guides
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} { $wire attach $net }
    foreach guide $guides {
        lassign $guide layer via_layer box congested jumper to_term
        set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $copy setIsJumper $jumper
        $copy setIsConnectedToTerm $to_term
    }
}
dict for {name entry} $branches {
    lassign $entry branch pins
    set net [dict get $listed $name]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    if {[$branch getWire] ne "NULL"} {
        [$net getWire] append [$branch getWire]
    }
    odb::dbNet_destroy $branch
}
foreach inst $untouch_insts { $inst setDoNotTouch 1 }
foreach net $untouch_nets { $net setDoNotTouch 1 }

# CHECKS
set problems 0
if {$violations eq "" || $violations != 0} {
    utl::warn FLW 970 "ECO 2 route: the router ended with [expr {$violations eq {} ? {no count of} : $violations}] violations."
    incr problems
}
set routed_length 0
dict for {name net} $listed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        utl::warn FLW 971 "ECO 2 route: $name has no wire."
        incr problems
        continue
    }
    if {![is_connected $net]} {
        utl::warn FLW 972 "ECO 2 route: $name is open."
        incr problems
    }
    if {[dict get $mode $name] eq "branch"} {
        set boxes [dict get $branch_wires $name]
        if {![dict get $branch_connected $name]} {
            utl::warn FLW 973 "ECO 2 route: the branch of $name is open."
            incr problems
        }
    } elseif {[dict get $mode $name] eq "keep"} {
        set boxes {}
    } else {
        set boxes [wire_boxes $wire]
    }
    set level [top_level_of $boxes]
    if {$level > $top_level} {
        utl::warn FLW 974 "ECO 2 route: $name has new shapes on [[$tech findRoutingLayer $level] getName]."
        incr problems
    }
    utl::info FLW 975 "ECO 2 route: $name ([dict get $mode $name]) has [$wire count] wire shapes,\
        top layer [[$tech findRoutingLayer [top_level_of [wire_boxes $wire]]] getName]."
}

# RESULT
write_db $db_out

# COMPARISON WITH THE INPUT
# The written database is read back and compared with the input DEF: every unlisted net, special net, cell and
# port, and every shape on the layers above the routing range.
set check_db [odb::dbDatabase_create]
odb::read_db $check_db $db_out
odb::write_def [[$check_db getChip] getBlock] $work/output.def
set channel [open $work/via_layers.txt w]
foreach via [concat [$tech getVias] [[[$check_db getChip] getBlock] getVias]] {
    set layers {}
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} { lappend layers $layer }
    }
    puts $channel "[$via getName] $layers"
}
close $channel
set channel [open $work/listed.txt w]
puts $channel [join [dict keys $listed] \n]
close $channel
if {[catch {exec python3 $script_folder/route_compare.py $work/input.def $work/output.def $work/listed.txt \
        $work/via_layers.txt $max_layer >@ stdout 2>@ stderr}]} {
    utl::warn FLW 976 "ECO 2 route: the output differs from the input outside the changed nets."
    incr problems
}

utl::info FLW 977 "ECO 2 route: [dict size $listed] nets, $violations violations, [expr {[clock seconds] - $start}] s."
if {$problems} {
    utl::error FLW 978 "ECO 2 route: $problems problems, see above."
}
