source $::env(SCRIPTS_DIR)/util.tcl
set ::eco_folder [file dirname $::env(ECO_DB_OUT)]
set rules $::env(RCX_RULES)

# EXTRACTION SESSION
# extract_parasitics rewrites every wire of the block it reads (odb::orderWires), and on the routed database it cut the
# wire entries from 3.33 million to 0.64 million. The routing before repair is therefore extracted in a session of its
# own, which this script starts on itself, and the ECO session never writes a block that has been extracted.
if {[env_var_equals ECO_EXTRACT_ONLY 1]} {
    read_db $::env(ECO_EXTRACT_DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(ECO_EXTRACT_SPEF)
    exit
}

# DESIGN AND CORNERS
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A development run may start at the second round, from a database that the first round wrote.
set resume [env_var_exists_and_non_empty ECO_RESUME_SECOND]
read_db [expr {$resume ? $::env(ECO_RESUME_SECOND) : $::env(ECO_DB_IN)}]
set block [ord::get_db_block]

# Port budgets follow the tree, so the constraints are read as after the clock tree.
set ::clock_tree_built 1
source [file join $::env(MANDOLA_CONSTRAINTS) flow.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING LAYERS
# As at global routing, with clock nets kept below the M7 straps
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M4-M6

# PARASITICS
# The SPEF is read once for each corner. Read once, the fast corner keeps no parasitics of its own.
proc mandola_read_spef {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc mandola_report {when} {
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    set setup [sta::format_time [sta::worst_slack_cmd max] 1]
    set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
    set hold [sta::format_time [sta::worst_slack_cmd min] 1]
    set setup_count [sta::endpoint_violation_count max]
    set hold_count [sta::endpoint_violation_count min]
    utl::info FLW 930 "ECO $when: slew $slew, cap $cap, setup WNS $setup TNS $tns on $setup_count endpoints,\
        hold WNS $hold on $hold_count endpoints."
}

# Extracts a database's routing in a session of its own and reads the result for every corner.
proc mandola_extract {database spef} {
    exec env ECO_EXTRACT_ONLY=1 ECO_EXTRACT_DB=$database ECO_EXTRACT_SPEF=$spef [info nameofexecutable] \
        -no_init -no_splash -exit -threads $::env(NUM_CORES) $::mandola_eco_script >@ stdout 2>@ stderr
    mandola_read_spef $spef
}
set ::mandola_eco_script [file normalize [info script]]

# SNAPSHOT
# Cells and pin sets before a repair, so that the changed nets can be found after it. Fillers are left out, since
# they are taken out and put back whole.
proc mandola_snapshot {} {
    set block [ord::get_db_block]
    set ::mandola_before [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        dict set ::mandola_before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    set ::mandola_pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set ::mandola_pins_before [$net getName] [lsort $pins]
    }
}

# LEGALIZATION AND CHANGED NETS
# Cells that repair left alone are locked, so that only new and resized cells move. They return to their own status.
# A net then loses its wire when its pin set changed or one of its cells was added, resized or moved, since the old
# wire ends on pins that are no longer there. Returns the number of nets changed.
proc mandola_legalize {round} {
    set block [ord::get_db_block]
    set before $::mandola_before
    set locked {}
    set added {}
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend added $inst
            continue
        }
        lassign [dict get $before $name] master
        if {$master ne [[$inst getMaster] getName]} {
            lappend resized $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set removed 0
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} { incr removed }
    }
    utl::info FLW 931 "ECO $round repair: [llength $added] cells added, [llength $resized] resized, $removed removed."

    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement -report_file_name [file join $::eco_folder eco_placement_$round.json]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set moved 0
    set touched [dict create]
    foreach inst [concat $added $resized] {
        dict set touched [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $touched $name] || ![dict exists $before $name]} continue
        lassign [dict get $before $name] master x y orient
        lassign [$inst getLocation] new_x new_y
        if {$x != $new_x || $y != $new_y || $orient ne [$inst getOrient]} {
            dict set touched $name 1
            incr moved
        }
    }
    set rewire [dict create]
    foreach name [dict keys $touched] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set rewire [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        if {![dict exists $::mandola_pins_before $name] || [dict get $::mandola_pins_before $name] ne [lsort $pins]} {
            dict set rewire $name $net
        }
    }
    foreach net [dict values $rewire] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::info FLW 932 "ECO $round legalization: $moved unchanged cells moved, [dict size $rewire] nets changed."
    return [dict size $rewire]
}

# DETAILED ROUTING
# The router may stop on a pin without an access point on a net that repair never touched (DRT-1231). The wire of
# that net is destroyed as well and the router is run again. Any violation left after the last pass stops the stage.
proc mandola_route {round} {
    set block [ord::get_db_block]
    set_thread_count $::env(NUM_CORES)
    # Router options as in the flow's detailed routing step
    set route_args [list -output_drc [file join $::eco_folder eco_route_drc_$round.rpt]]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend route_args -verbose 1 -drc_report_iter_step 5
    for {set attempt 1} {1} {incr attempt} {
        set route_log [file join $::eco_folder eco_route_${round}_$attempt.log]
        if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} break
        set channel [open $route_log]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
        close $channel
        if {$attempt >= 3 || ![string match *DRT-1231* $message] || $pins eq ""} {
            utl::error FLW 933 "ECO $round detailed routing stopped: $message"
        }
        foreach {line pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin match name term
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 935 "ECO $round detailed routing stopped on $pin, which is no instance pin."
            }
            set net [[$inst findITerm $term] getNet]
            utl::info FLW 934 "No access point on $pin, net [$net getName] is routed again."
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }

    set channel [open $route_log]
    set counts [regexp -all -inline {Number of violations = (\d+)} [read $channel]]
    close $channel
    utl::info FLW 936 "ECO $round detailed routing: [lindex $counts end] violations after its last pass."
    if {![design_is_routed]} {
        utl::error FLW 937 "ECO $round detailed routing left nets unrouted."
    }
    if {[lindex $counts end] ne "0"} {
        utl::error FLW 939 "ECO $round detailed routing left [lindex $counts end] violations."
    }
}

if {!$resume} {

mandola_extract $::env(ECO_DB_IN) [file join $eco_folder routed.spef]
mandola_report before
report_check_types -max_slew -max_capacitance -violators

# FIRST ROUND: REPAIR ON THE ROUTED WIRES
# The changes are journalled by the global router from here on, so that it routes the changed nets again.
mandola_snapshot
remove_fillers
global_route -start_incremental

# SRAM clock buffers, sized on the extracted arrivals before repair, so that repair sees the new clock at the SRAMs
source [file join [file dirname $::mandola_eco_script] clock_macro_sizes.tcl]

# The margins cover the change that routing the block again brings: on the release run's first ECO, setup read
# +6.0 ps after repair and -7.9 ps once the new wires were extracted, and on its second, 32 pins that repair had left
# within the slew limit read up to 332.6 ps (4% over 320 ps) after the whole route.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# SHIFT-MODE PATHS
# The flow times the functional mode, with test mode held low. In shift, test mode opens the reset synchronizers'
# bypass, and on the release run the path from rst_core_n through that bypass to s_axis_tready missed its 1.0 ns
# bound by 5.8 ps at sign-off. Setup is therefore repaired once more with test mode held high, as sign-off's shift
# mode holds it, and the functional value is restored for the rest of the stage.
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]

mandola_legalize first
global_route -end_incremental -congestion_report_file [file join $eco_folder eco_congestion.rpt]

# WHOLE SIGNAL WIRING
# With only the changed nets' wires destroyed, the router on the release run's routed database stalled at 415
# violations for 60 passes (shorts and end-of-line keep-outs of the new buffers' nets against unchanged wires beside
# them, mostly on M2, and at the hold buffers by the west edge's input pins). Every signal and clock wire is therefore
# destroyed and the router routes the whole block again from the global routing guides, which keep the unchanged
# nets' paths; the flow's own detailed route converged on that same database in seven passes.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
utl::info FLW 938 "ECO: $destroyed signal and clock wires destroyed for the whole route."
mandola_route first
write_db [file join $eco_folder first.odb]

} else {
    remove_fillers
    write_db [file join $eco_folder first.odb]
}

# SECOND ROUND: REPEATERS ON THE NEW WIRES
# The first round's repair sees the nets that it changes through estimates, and on the release run both estimates
# read one net far below its routed slew: net9519 (a BUFx4f driving 19 pins over 80 x 26 um) read 265 ps at its far
# pins from the global routing and 356 ps once routed and extracted. repair_design on the extracted wiring did not
# mend it either: it put a BUFx16f beside the driver, sized the new net without any wire (EST-0027), and the routed
# slew was still 342 ps, since the wire's own resistance and capacitance set it (runs record ECO, section Second
# round). The routing is therefore extracted again, and each net with a load pin over 90% of the slew limit gets a
# repeater halfway from its driver to its far loads, which then drives every load in the far half. Only the nets
# changed are routed again, so the router starts from the routed block.
mandola_extract [file join $eco_folder first.odb] [file join $eco_folder first.spef]
mandola_report "after the first round"
report_check_types -max_slew -max_capacitance -violators

set slew_limit 320.0                                ;# ps, the slew limit that the flow and sign-off apply
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set far_nets [dict create]
set far_names [dict create]
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
        # The report names pins without the escapes that a pattern needs
        set pin [get_pins [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
        set net [get_nets -of_objects $pin]
        dict set far_nets [get_full_name $net] $net
        dict lappend far_names [get_full_name $net] $name
    }
}

mandola_snapshot
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set repeater_cell BUFx4f_ASAP7_75t_L
set driver_reach [expr {36 * $dbu}]                ;# half of an x1 driver's reach, plan, Spare cells, Reach
set index 0
dict for {name net} $far_nets {
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        set iterm [sta::sta_to_db_pin $pin]
        set box [[$iterm getInst] getBBox]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$iterm isOutputSignal]} {
            set driver $place
        } else {
            lappend loads [list $pin {*}$place]
        }
    }
    if {$driver eq "" || [llength $loads] < 2} {
        utl::warn FLW 944 "ECO second round: $name has no cell driver or a single load, and keeps its slew."
        continue
    }
    lassign $driver dx dy
    set reach 0
    foreach load $loads {
        lassign $load pin x y
        set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
    set far {}
    set sx 0
    set sy 0
    foreach load $loads {
        lassign $load pin x y
        if {abs($x - $dx) + abs($y - $dy) >= $reach / 2} {
            lappend far $pin
            incr sx $x
            incr sy $y
        }
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    set rx [expr {($dx + $cx) / 2.0 / $dbu}]
    set ry [expr {($dy + $cy) / 2.0 / $dbu}]
    insert_buffer -net $net -load_pins $far -buffer_cell $repeater_cell -location [list $rx $ry] \
        -buffer_name eco_repeater_$index -net_name eco_repeater_net_$index
    utl::info FLW 945 [format "ECO second round: %s (%d loads, %.1f um reach; %s over 90%% of the limit) gets\
        eco_repeater_%d at (%.1f, %.1f) um for its %d far loads." $name [llength $loads] [expr {$reach / double($dbu)}] \
        [join [dict get $far_names $name] " "] $index $rx $ry [llength $far]]
    # On the first release 1.4 run the halfway repeater of _10472_ stood 90 um from its driver, an INVx1, and the
    # three pins over the limit at sign-off were that repeater's input and a near load (362 ps). Where the way to the
    # halfway repeater is longer than half the reach of an x1 driver (72 um for INVx1 and NAND2x1 at SS, plan, Spare
    # cells, Reach), a second repeater beside the driver takes every load that the driver keeps.
    set halfway [expr {abs($rx * $dbu - $dx) + abs($ry * $dbu - $dy)}]
    if {$halfway > $driver_reach} {
        set kept [get_pins -of_objects $net -filter "direction == input"]
        insert_buffer -net $net -load_pins $kept -buffer_cell $repeater_cell \
            -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
            -buffer_name eco_driver_repeater_$index -net_name eco_driver_repeater_net_$index
        utl::info FLW 948 [format "ECO second round: %s drives %.1f um to its halfway repeater, so eco_driver_repeater_%d\
            beside the driver takes its %d loads." $name [expr {$halfway / double($dbu)}] $index [llength $kept]]
    }
    incr index
}
set changed [mandola_legalize second]
global_route -end_incremental -congestion_report_file [file join $eco_folder eco_congestion_second.rpt]
if {$changed} {
    mandola_route second
} else {
    utl::info FLW 940 "ECO second round: no pin over 90% of the slew limit, no net changed."
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
# The database is written before the routing is extracted, for the reason given at the extraction session.
write_db $::env(ECO_DB_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef [file join $eco_folder eco.spef]
mandola_read_spef [file join $eco_folder eco.spef]
mandola_report after
report_check_types -max_slew -max_capacitance -violators
