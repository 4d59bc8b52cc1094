source $::env(SCRIPTS_DIR)/util.tcl
set eco_folder [file dirname $::env(ECO_DB_OUT)]
set rules $::env(RCX_RULES)

# EXTRACTION SESSION
# extract_parasitics rewrites every wire of the block it reads (odb::orderWires), and on the routed database it cut the
# wire entries from 3.33 million to 0.64 million. The routing before repair is therefore extracted in a session of its
# own, which this script starts on itself, and the ECO session never writes a block that has been extracted.
if {[env_var_equals ECO_EXTRACT_ONLY 1]} {
    read_db $::env(ECO_DB_IN)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef [file join $eco_folder routed.spef]
    exit
}

# DESIGN AND CORNERS
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)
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

exec env ECO_EXTRACT_ONLY=1 [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file normalize [info script]] >@ stdout 2>@ stderr
mandola_read_spef [file join $eco_folder routed.spef]
mandola_report before
report_check_types -max_slew -max_capacitance -violators

# SNAPSHOT
# Fillers are left out, since they are taken out and put back whole.
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins_before [$net getName] [lsort $pins]
}

# REPAIR
# The changes are journalled by the global router from here on, so that it routes the changed nets again.
remove_fillers
global_route -start_incremental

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

# LEGALIZATION
# Cells that repair left alone are locked, so that only new and resized cells move. They return to their own status.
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
utl::info FLW 931 "ECO repair: [llength $added] cells added, [llength $resized] resized, $removed removed."

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement -report_file_name [file join $eco_folder eco_placement.json]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net loses its wire when its pin set changed or one of its cells was resized or moved, since the old wire ends
# on pins that are no longer there.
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
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
        dict set rewire $name $net
    }
}
foreach net [dict values $rewire] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 932 "ECO legalization: $moved unchanged cells moved, [dict size $rewire] nets changed."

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

# DETAILED ROUTING
# The router may stop on a pin without an access point on a net that repair never touched (DRT-1231). The wire of
# that net is destroyed as well and the router is run again.
set_thread_count $::env(NUM_CORES)

# Router options as in the flow's detailed routing step
set route_args [list -output_drc [file join $eco_folder eco_route_drc.rpt]]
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
    set route_log [file join $eco_folder eco_route_$attempt.log]
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} break
    set channel [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt >= 3 || ![string match *DRT-1231* $message] || $pins eq ""} {
        utl::error FLW 933 "ECO detailed routing stopped: $message"
    }
    foreach {line pin} $pins {
        regexp {^(.*)/([^/]+)$} $pin match name term
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 935 "ECO detailed routing stopped on $pin, which is no instance pin."
        }
        set net [[$inst findITerm $term] getNet]
        utl::info FLW 934 "No access point on $pin, net [$net getName] is routed again."
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

set channel [open $route_log]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $channel]]
close $channel
utl::info FLW 936 "ECO detailed routing: [lindex $counts end] violations after its last pass."
if {![design_is_routed]} {
    utl::error FLW 937 "ECO detailed routing left nets unrouted."
}
if {[lindex $counts end] ne "0"} {
    utl::error FLW 939 "ECO detailed routing left [lindex $counts end] violations."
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
