# Scan flops are ordered along a serpentine over the placement, one clock domain at a time, and the order is cut into
# chains of equal length. Chains count up across domains in the order of SCAN_CHAINS (clk_core 0 to 6, clk_noc 7).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10.0 * $dbu}]   ;# serpentine band height
set exclude $::env(SCAN_EXCLUDE)

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc is_buffer {inst} { regexp {^BUFx} [[$inst getMaster] getName] }
proc is_tie {inst} { regexp {^TIE(LO|HI)x} [[$inst getMaster] getName] }

# The net that carries scan_in[k] into the core, past a port buffer if there is one. The scan inputs drive nothing in
# the RTL, so the flow's port buffering passes them by; sign-off wants a buffer at every input port, and on the first
# release 1.4 run scan_in[2] met its first flop directly. A port that drives nothing gets its own buffer beside the pin.
proc scan_source {index} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set loads [loads_of $net]
    if {![llength $loads]} {
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        set buffer [odb::dbInst_create $block $master "scan_in_buffer_$index"]
        set core_net [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $core_net
        place_beside_pin $buffer $bterm
        return $core_net
    }
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# The constant that drives scan_out[k] in the RTL is replaced by the chain's last flop.
proc attach_scan_out {index net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set port_net [$bterm getNet]
    set driver [driver_of $port_net]
    if {$driver eq "NULL"} { error "stitch.tcl: scan_out\[$index\] has no driver" }
    set driver_inst [$driver getInst]
    if {[is_buffer $driver_inst]} {
        set input [$driver_inst findITerm A]
        set tie_net [$input getNet]
        set tie [driver_of $tie_net]
        if {$tie eq "NULL" || ![is_tie [$tie getInst]]} { error "stitch.tcl: scan_out\[$index\] is not tied in the RTL" }
        $input disconnect
        $input connect $net
    } elseif {[is_tie $driver_inst]} {
        if {[llength [loads_of $port_net]]} { error "stitch.tcl: the tie on scan_out\[$index\] drives logic as well" }
        odb::dbInst_destroy $driver_inst
        port_buffer $bterm $net $index
        return
    } else {
        error "stitch.tcl: scan_out\[$index\] is driven by [$driver_inst getName], not a tie cell"
    }
    if {![llength [loads_of $tie_net]] && ![llength [$tie_net getBTerms]]} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
    }
}

# Sign-off wants a buffer at every output port, so a port that the tie drove directly gets one beside it.
proc port_buffer {bterm net index} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [$bterm getNet]
    place_beside_pin $buffer $bterm
}

# A port buffer goes to the point of the core nearest its pin; legalization follows in the placement stage.
proc place_beside_pin {buffer bterm} {
    set block [ord::get_db_block]
    set master [$buffer getMaster]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $entry 2] }
    return $ordered
}

# DOMAINS
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] $inst }
}
set domains {}
foreach {clock count} $::env(SCAN_CHAINS) {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set name [[sta::sta_to_db_inst $cell] getName]   ;# escaped as in the database, unlike get_full_name
        if {![dict exists $scan_flops $name]} continue
        if {[dict exists $domains $name]} { error "stitch.tcl: $name is clocked by two chain clocks" }
        dict set domains $name $clock
    }
}
if {[dict size $domains] != [dict size $scan_flops]} {
    error "stitch.tcl: [expr {[dict size $scan_flops] - [dict size $domains]}] scan flops have no chain clock"
}

# CHAINS
set chain 0
foreach {clock count} $::env(SCAN_CHAINS) {
    set members {}
    dict for {name inst} $scan_flops {
        if {[dict get $domains $name] eq $clock} { lappend members $inst }
    }
    set ordered [serpentine $members $band]
    set total [llength $ordered]
    if {$total < $count} { error "stitch.tcl: $total $clock scan flops for $count chains" }
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set previous [scan_source $chain]
        foreach inst [lrange $ordered $first $last] {
            if {[regexp -nocase $exclude [$inst getName]]} { error "stitch.tcl: [$inst getName] is a synchronizer first stage" }
            set shift_in [$inst findITerm SI]
            $shift_in disconnect
            $shift_in connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        attach_scan_out $chain $previous
        puts "scan: chain $chain, $clock, [expr {$last - $first + 1}] flops"
        incr chain
    }
}

source [file join [file dirname [info script]] enable_tree.tcl]
estimate_parasitics -placement
