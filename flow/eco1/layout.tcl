source $::env(SCRIPTS_DIR)/util.tcl
set ::eco_folder [file dirname $::env(ECO_DB_OUT)]

# RELEASE ECO PROCS
# Snapshot, legalization, routing, extraction and the reports come from the release's own ECO script. Only its procs
# are taken, its commands outside them are not run.
set ::mandola_eco_script [file normalize [file join [file dirname [info script]] .. mandola eco.tcl]]
set channel [open $::mandola_eco_script]
set command ""
foreach line [split [read $channel] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} { eval $command }
    set command ""
}
close $channel

# DESIGN AND CORNERS
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A development run may start at the second round, from a database that the first round wrote.
set resume [env_var_exists_and_non_empty ECO1_RESUME_SECOND]
read_db [expr {$resume ? $::env(ECO1_RESUME_SECOND) : $::env(ECO_DB_IN)}]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source [file join $::env(MANDOLA_CONSTRAINTS) flow.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M4-M6

if {!$resume} {

mandola_extract $::env(ECO_DB_IN) [file join $::eco_folder release.spef]
mandola_report before
report_check_types -max_slew -max_capacitance -violators

# PATCH
# The patch names cells as the netlists do, with plain brackets, and the database escapes them.
source $::env(ECO1_PATCH)
remove_fillers
mandola_snapshot
set whole [env_var_equals ECO1_WHOLE_ROUTE 1]
if {!$whole} { global_route -start_incremental }

set names [dict create]
foreach inst [$block getInsts] {
    dict set names [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]] $inst
}

proc eco1_net {ref} {
    set block [ord::get_db_block]
    lassign $ref kind name pin
    switch $kind {
        port { return [[$block findBTerm $name] getNet] }
        net { return [$block findNet $name] }
        pin - register {
            set iterm [[dict get $::names $name] findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block eco1_[llength [dict keys $::names]]_[$iterm getMTerm]_net]
            }
            return [$iterm getNet]
        }
    }
    error "eco1: unknown reference $ref"
}

# A substituted net keeps its loads for the new logic, and its old driver goes on driving a net of its own, from
# which the new logic may still read the old value.
set moved {}
foreach entry $eco1_takeovers {
    lassign $entry target ref
    lassign $target kind name pin
    set iterm [[dict get $names $name] findITerm $pin]
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { error "eco1: [$net getName] reaches a port and cannot be taken over" }
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block eco1_moved_[llength $moved]]
    lappend moved [list $net $ref [$iterm getNet]]
}

# New registers are scan flops from the start, as the floorplan's swap makes them.
set registers {}
foreach entry $eco1_registers {
    lassign $entry name master
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master -> drive flavour]} { error "eco1: $name is a $master" }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    dict set names $name $inst
    [$inst findITerm QN] connect [odb::dbNet_create $block eco1_register_net_[llength $registers]]
    lappend registers $inst
}

set gates {}
foreach entry $eco1_gates {
    lassign $entry name master output
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco1: no master $master for $name" }
    [$inst findITerm $output] connect [odb::dbNet_create $block eco1_net_[string range $name 10 end]]
    dict set names $name $inst
    lappend gates $inst
}
foreach entry $eco1_gates {
    lassign $entry name master output connections
    foreach {pin ref} $connections {
        [[dict get $names $name] findITerm $pin] connect [eco1_net $ref]
    }
}

set stale {}
foreach entry $moved {
    lassign $entry net ref old_output
    set new_net [eco1_net $ref]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $new_net
    }
    odb::dbNet_destroy $net
    lappend stale $old_output
}

# Each changed register, macro pin and new register's D takes the new cone's output.
foreach entry $eco1_hooks {
    lassign $entry target ref
    lassign $target kind name pin
    set iterm [[dict get $names $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend stale [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect [eco1_net $ref]
}

# DEAD GATES
# Cells whose outputs reach nothing after the rewiring are removed, back through their inputs, until none is left.
set removed {}
while {[llength $stale]} {
    set net [lindex $stale 0]
    set stale [lrange $stale 1 end]
    if {[llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF|ICG|ASYNC)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} { lappend stale $input }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
utl::info FLW 950 "ECO 1 patch: [llength $moved] nets taken over, [llength $registers] registers and\
    [llength $gates] cells added, [llength $removed] cells removed."

# PLACEMENT
# New cells start at the mean of the cells that they connect to, taken again over a few passes so that the cells of
# a new cone settle between its sources and its loads. Legalization then moves only them.
set added [concat $registers $gates]
foreach inst $added { dict set places $inst {} }
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $places $neighbour]} {
                    set place [dict get $places $neighbour]
                    if {$place eq ""} continue
                } else {
                    set place [[$neighbour getBBox] xMin]
                    set place [list $place [[$neighbour getBBox] yMin]]
                }
                lappend xs [lindex $place 0]
                lappend ys [lindex $place 1]
            }
        }
        if {[llength $xs]} {
            dict set places $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $added {
    set place [dict get $places $inst]
    if {$place eq ""} { error "eco1: [$inst getName] connects to no placed cell" }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN
# A new register joins the leaf net of the nearest register that its clock source also clocks, and follows that
# register in its scan chain. Its output then drives the link that the neighbour drove before, so every link keeps
# the chain's inversion from QN to SI.
proc eco1_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc eco1_scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} { return [lindex [$net getBTerms] 0] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            if {[regexp {^BUFx} $master] && [[$iterm getMTerm] getName] eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}

# The port that a leaf net's clock comes from, through the tree's buffers and inverters; empty for any other source.
proc eco1_clock_port {net} {
    if {[dict exists $::eco1_ports $net]} { return [dict get $::eco1_ports $net] }
    set port ""
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set port [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "NULL"} break
        set net $input
    }
    dict set ::eco1_ports $start $port
    return $port
}
set ::eco1_ports [dict create]

set peers [dict create]
foreach entry $eco1_clocks {
    lassign $entry name source
    set inst [dict get $names $name]
    lassign $source kind source_name source_pin
    set candidates {}
    foreach other [$block getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]] || [lsearch -exact $registers $other] >= 0} continue
        set leaf [[$other findITerm CLK] getNet]
        if {$leaf eq "NULL"} continue
        set driver NULL
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} continue
        set driver_name [string map {"\\\[" "\[" "\\\]" "\]"} [$driver getName]]
        set gated [string match ICG* [[$driver getMaster] getName]]
        if {$kind eq "pin"} {
            set length [string length $source_name]
            if {!$gated || [string range $driver_name 0 [expr {$length - 1}]] ne $source_name
                || ![regexp {^(_copy\d+)?$} [string range $driver_name $length end]]} continue
        } elseif {$gated || [eco1_clock_port $leaf] ne $source_name} {
            continue
        }
        lappend candidates $other
    }
    if {![llength $candidates]} { error "eco1: no register shares the clock of $name" }
    set neighbour [lindex $candidates 0]
    foreach other $candidates {
        if {[eco1_distance $other $inst] < [eco1_distance $neighbour $inst]} { set neighbour $other }
    }
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]

    set link [[$neighbour findITerm QN] getNet]
    set successor [eco1_scan_successor $link]
    if {$successor eq "NULL"} { error "eco1: the scan chain ends at [$neighbour getName] without an output" }
    set output [[$inst findITerm QN] getNet]
    if {[string match *dbBTerm* $successor]} {
        error "eco1: [$neighbour getName] ends its chain at a port, pick another neighbour"
    }
    set before [$successor getNet]
    $successor disconnect
    $successor connect $output
    [$inst findITerm SI] connect $link
    if {$before ne $link} { lappend stale $before }
    utl::info FLW 951 "ECO 1 register $name: clock [[[$neighbour findITerm CLK] getNet] getName] and scan after\
        [$neighbour getName] (at [expr {[eco1_distance $neighbour $inst] / double($dbu)}] um)."
}

# Buffers left on a scan link that moved are removed as well
while {[llength $stale]} {
    set net [lindex $stale 0]
    set stale [lrange $stale 1 end]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^BUFx} [[$inst getMaster] getName]]} continue
    lappend stale [[$inst findITerm A] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

set channel [open [file join $::eco_folder removed.txt] w]
puts $channel [join $removed \n]
close $channel
mandola_legalize patch

# REPAIR ON THE RELEASE'S EXTRACTED WIRES
# As in the release's first ECO round, with two changes that keep the start cells where they are. A start cell is only
# resized within its footprint and no start buffer is removed, and the setup margin is 10 ps, below the flow's worst
# setup slack on the release database (14.1 ps), so that repair works on the paths that the patch changed and not on
# the release's own. On the first trial, with the release's 15 ps, setup repair sized up a start cell (_51735_) on a
# path that the patch does not touch, and legalization then moved it. The new nets have no wires yet and are seen
# without them.
set repair_args {-match_cell_footprint -skip_buffer_removal -verbose}
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 {*}$repair_args
repair_timing -hold -hold_margin 10 {*}$repair_args
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup -setup_margin 10 -repair_tns 100 {*}$repair_args
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]

# A start cell resized within its footprint stays where it is.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::mandola_before $name]} continue
    set before [$db findMaster [lindex [dict get $::mandola_before $name] 0]]
    set master [$inst getMaster]
    if {[$master getName] ne [$before getName] && [$master getWidth] == [$before getWidth]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# ROUTING OF THE CHANGED NETS
mandola_legalize first
foreach inst $held { $inst setPlacementStatus PLACED }
if {!$whole} {
    global_route -end_incremental -congestion_report_file [file join $::eco_folder eco_congestion.rpt]
}
# The patched, legalized database with its routing guides, before the detailed router runs. ECO1_PATCH_ONLY = 1 stops
# here, for a proof of the patch before routing.
write_db [file join $::eco_folder patched.odb]
if {[env_var_equals ECO1_PATCH_ONLY 1]} {
    utl::info FLW 954 "ECO 1: stopped after the patch, as ECO1_PATCH_ONLY asks."
    exit
}

# WHOLE SIGNAL WIRING
# Every signal and clock wire is destroyed and the block is routed again from the global routing guides, which keep
# the unchanged nets' paths, as the release's first ECO round does. Routing only the changed nets on the routed block
# (ECO1_CHANGED_FIRST = 1, with the whole route as its fallback) did not converge on this patch: the router's pass 0
# over the block left 971 violations, pass 4 300, and passes 5 to 64 stayed at 300 (shorts and spacing on M2 to M6
# between the changed nets, such as net6047, net6015 and net6662 that the patch reads, and unchanged wires beside
# them), as the release's first ECO round stalled at 415 (runs record, ECO 1). ECO1_WHOLE_ROUTE = 1 also routes the
# block globally afresh instead of incrementally.
set routed 0
if {!$whole && [env_var_equals ECO1_CHANGED_FIRST 1]} {
    if {[catch {mandola_route first} message]} {
        utl::warn FLW 952 "ECO 1 routing of the changed nets stopped ($message), the whole block is routed again."
    } else {
        set routed 1
    }
}
if {!$routed} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    utl::info FLW 953 "ECO 1: $destroyed signal and clock wires destroyed for the whole route."
    if {$whole} {
        global_route -congestion_report_file [file join $::eco_folder eco_congestion.rpt]
    }
    mandola_route whole
}
write_db [file join $::eco_folder first.odb]

}
set first_db [expr {$resume ? $::env(ECO1_RESUME_SECOND) : [file join $::eco_folder first.odb]}]
mandola_extract $first_db [file join $::eco_folder first.spef]
mandola_report "after the first round"
report_check_types -max_slew -max_capacitance -violators

# SECOND ROUND: DRIVERS SIZED ON THE ROUTED WIRES
# The first round repairs before the new nets have wires (EST-0027). On the first ECO 1 run the INVx1 that drove the
# mode register's value to the mode and trailer next-state gates, about 140 um apart, read 0.350 ns at its far pin at
# sign-off's slow corner (limit 0.32 ns), and the stage had no round on the routed wires (runs record, ECO 1). With the
# wires of that run, an INVx2 read 0.192 ns there and an INVx3 0.145 ns. So each net whose driver is a gate of the
# patch and which has a load pin over 90% of the slew limit on the extracted routing gets that driver sized up within
# its family: the smallest size that brings every pin of the net under 90% with the same wires. A net driven by a
# start cell or a register is not changed here, and is named. Only the changed nets are routed again, as in the
# release's second ECO round.
set slew_limit 320.0                                ;# ps, the slew limit that the flow and sign-off apply
set slew_aim [expr {0.9 * $slew_limit}]
set_max_transition $slew_aim [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set far_nets [dict create]
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
        set pin [get_pins [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
        set net [get_nets -of_objects $pin]
        dict set far_nets [get_full_name $net] $net
    }
}
proc eco1_net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
proc eco1_dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
mandola_snapshot
global_route -start_incremental
set sized 0
dict for {name net} $far_nets {
    set driver ""
    foreach pin [get_pins -of_objects $net] {
        if {[sta::pin_direction $pin] eq "output"} { set driver [sta::sta_to_db_pin $pin] }
    }
    set before [eco1_net_slew $net]
    if {$driver eq "" || ![string match eco1_cell_* [[$driver getInst] getName]]} {
        utl::warn FLW 955 [format "ECO 1 second round: %s (%.1f ps) has no driver that the patch added and is\
            not changed." $name $before]
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*x)(\d+)(p(\d+))?(_ASAP7_75t_\w+)$} $master -> family whole - tenth flavour]} {
        utl::warn FLW 956 "ECO 1 second round: $name is driven by $master, which has no drive strengths."
        continue
    }
    set strength [expr {$whole + ($tenth eq "" ? 0 : $tenth / 10.0)}]
    set sizes {}
    foreach other [[ord::get_db] getLibs] {
        foreach candidate [$other getMasters] {
            set candidate_name [$candidate getName]
            if {[regexp "^$family\\d+(p\\d+)?$flavour\$" $candidate_name]
                && [regexp {x(\d+)(p(\d+))?_ASAP7} $candidate_name -> w - t] && ![eco1_dont_use $candidate_name]} {
                set s [expr {$w + ($t eq "" ? 0 : $t / 10.0)}]
                if {$s > $strength} { lappend sizes [list $s $candidate_name] }
            }
        }
    }
    set chosen ""
    foreach size [lsort -real -index 0 $sizes] {
        replace_cell [$inst getName] [lindex $size 1]
        if {[eco1_net_slew $net] < $slew_aim} {
            set chosen [lindex $size 1]
            break
        }
    }
    if {$chosen eq ""} {
        replace_cell [$inst getName] $master
        utl::warn FLW 957 [format "ECO 1 second round: %s (%.1f ps) stays over 90%% of the limit at every size of\
            %s." $name $before $master]
        continue
    }
    utl::info FLW 958 [format "ECO 1 second round: %s driver %s from %s to %s, %.1f ps to %.1f ps on the routed\
        wires." $name [$inst getName] $master $chosen $before [eco1_net_slew $net]]
    incr sized
}
set changed [mandola_legalize second]
global_route -end_incremental -congestion_report_file [file join $::eco_folder eco_congestion_second.rpt]
if {$changed} {
    mandola_route second
    write_db [file join $::eco_folder second.odb]
    mandola_extract [file join $::eco_folder second.odb] [file join $::eco_folder second.spef]
    mandola_report "after the second round"
    report_check_types -max_slew -max_capacitance -violators
} else {
    utl::info FLW 959 "ECO 1 second round: no patch net over 90% of the slew limit, no net changed."
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_DB_OUT)
