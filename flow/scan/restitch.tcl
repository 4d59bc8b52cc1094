# A chain link between flops under different leaf buffers or clock gates sees their skew, and hold repair pads it.
# The chains are therefore stitched again once the tree is built, one leaf clock net after another.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10.0 * $dbu}]   ;# serpentine band over the leaf centres
set exclude $::env(SCAN_EXCLUDE)

proc is_buffer {inst} { regexp {^BUFx} [[$inst getMaster] getName] }
proc is_scan_flop {inst} { regexp {^SDFH} [[$inst getMaster] getName] }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The scan inputs that a net reaches, directly or through buffers that placement put on it.
proc shift_inputs {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[is_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# The net that carries scan_in[k] into the core, past a port buffer if there is one.
proc scan_source {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# What the chain's last flop drives at scan_out[k]: the input of the port buffer, or the port itself.
proc scan_sink {index} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set driver [driver_of [$bterm getNet]]
    if {$driver eq "NULL"} { error "restitch.tcl: scan_out\[$index\] has no driver" }
    if {[is_buffer [$driver getInst]]} { return [[$driver getInst] findITerm A] }
    return $bterm
}

proc sink_place {sink} {
    if {[string match *dbBTerm* $sink]} {
        set box [$sink getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    centre [$sink getInst]
}

proc source_place {index} {
    set driver [driver_of [scan_source $index]]
    if {$driver eq "NULL"} { return [sink_place [[ord::get_db_block] findBTerm "scan_in\[$index\]"]] }
    centre [$driver getInst]
}

# Whether a net reaches another, directly or through buffers.
proc reaches {net target} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq $target} { return 1 }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} { lappend nets [[[$iterm getInst] findITerm Y] getNet] }
        }
    }
    return 0
}

proc leaf_of {inst} { [[$inst findITerm CLK] getNet] getName }

# Links across leaf nets and the Manhattan length of the chains from port to port, in um.
proc measure {chains} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set crossings 0
    set length 0
    dict for {index members} $chains {
        set previous [source_place $index]
        set previous_leaf ""
        foreach inst $members {
            set here [centre $inst]
            incr length [distance $previous $here]
            if {$previous_leaf ne "" && [leaf_of $inst] ne $previous_leaf} { incr crossings }
            set previous $here
            set previous_leaf [leaf_of $inst]
        }
        incr length [distance $previous [sink_place [scan_sink $index]]]
    }
    list $crossings [expr {round(double($length) / $dbu)}]
}

# CHAINS AS STITCHED
set chains {}
set index 0
foreach {clock count} $::env(SCAN_CHAINS) {
    for {set part 0} {$part < $count} {incr part} {
        set members {}
        set seen {}
        set net [scan_source $index]
        while {1} {
            set inputs [shift_inputs $net]
            if {![llength $inputs]} break
            if {[llength $inputs] > 1} { error "restitch.tcl: [$net getName] shifts into [llength $inputs] flops" }
            set inst [[lindex $inputs 0] getInst]
            if {[dict exists $seen $inst]} { error "restitch.tcl: chain $index runs into itself at [$inst getName]" }
            dict set seen $inst 1
            lappend members $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {![llength $members]} { error "restitch.tcl: chain $index is empty" }
        if {![reaches $net [[scan_sink $index] getNet]]} { error "restitch.tcl: chain $index does not end at scan_out\[$index\]" }
        dict set chains $index $members
        incr index
    }
}
set stitched 0
dict for {index members} $chains { incr stitched [llength $members] }
# Spare flops stay off the chains
set flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![string match spare_* [$inst getName]]} { incr flops }
}
if {$stitched != $flops} { error "restitch.tcl: the chains hold $stitched of $flops scan flops" }
lassign [measure $chains] crossings_before length_before

# ORDER
# Leaf nets follow a serpentine over their centres. Within a leaf the chain goes to the nearest flop not yet taken,
# from where the previous leaf ended.
set order {}
set first 0
foreach {clock count} $::env(SCAN_CHAINS) {
    set leaves {}
    for {set index $first} {$index < $first + $count} {incr index} {
        foreach inst [dict get $chains $index] { dict lappend leaves [leaf_of $inst] $inst }
    }
    set keyed {}
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach inst $members {
            lassign [centre $inst] px py
            incr x $px
            incr y $py
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
    }

    set ordered {}
    set here [source_place $first]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set left [dict get $leaves [lindex $entry 2]]
        while {[llength $left]} {
            set best 0
            set best_distance -1
            for {set at 0} {$at < [llength $left]} {incr at} {
                set gap [distance $here [centre [lindex $left $at]]]
                if {$best_distance < 0 || $gap < $best_distance} {
                    set best $at
                    set best_distance $gap
                }
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend ordered $inst
            set here [centre $inst]
        }
    }

    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set from [expr {$part * $total / $count}]
        set to [expr {($part + 1) * $total / $count - 1}]
        dict set order [expr {$first + $part}] [lrange $ordered $from $to]
    }
    incr first $count
}

# STITCH
# Buffers that placement put on the old links are left without loads and are removed.
set stale {}
dict for {index members} $order {
    set previous [scan_source $index]
    foreach inst $members {
        if {[regexp -nocase $exclude [$inst getName]]} { error "restitch.tcl: [$inst getName] is a synchronizer first stage" }
        set shift_in [$inst findITerm SI]
        if {[$shift_in getNet] ne $previous} {
            lappend stale [[$shift_in getNet] getName]
            $shift_in disconnect
            $shift_in connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }
    set sink [scan_sink $index]
    if {[$sink getNet] ne $previous} {
        lappend stale [[$sink getNet] getName]
        $sink disconnect
        $sink connect $previous
    }
}
set removed 0
while {[llength $stale]} {
    set net [$block findNet [lindex $stale 0]]
    set stale [lrange $stale 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    lappend stale [[[[$driver getInst] findITerm A] getNet] getName]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
}

lassign [measure $order] crossings_after length_after
dict for {index members} $order { puts "scan: chain $index, [llength $members] flops" }
puts "scan: links across leaf clock nets $crossings_before before, $crossings_after after"
puts "scan: chain wire estimate $length_before um before, $length_after um after"
puts "scan: $removed buffers of the old links removed"
