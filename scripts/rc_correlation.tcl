set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(RC_CONSTRAINTS)]} { set ::env(RC_CONSTRAINTS) [file join $root constraints] }
if {![info exists ::env(RC_NET_COUNT)]} { set ::env(RC_NET_COUNT) 200 }

# LIBERTY AT SS
foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $::env(RC_LIB_DIR)/asap7sc7p5t_$name
    }
}
foreach name {fakeram_256x64.lib fakeram_256x128.lib fakeregfile_128x64.lib} {
    read_liberty $::env(RC_LIB_DIR)/$name
}
read_db $::env(RC_DB)

# PARASITICS
proc load_parasitics {} {
    if {[info exists ::env(RC_SPEF)]} {
        read_spef $::env(RC_SPEF)
    } else {
        estimate_parasitics -$::env(RC_ESTIMATE)
    }
}
if {![info exists ::env(RC_SPEF)]} { source $::env(RC_SETRC) }
load_parasitics

# FUNC MODE AS SIGN-OFF READS IT
# The port budgets are measured from the clock latencies when the SDC is read, so the parasitics are loaded before
# it and again after it, as sign-off does.
foreach {name value} {SIGNOFF_CORNER SS SIGNOFF_ROLE slow SIGNOFF_MODE func} {
    set ::$name $value
    set ::env($name) $value
}
# RC_IDEAL_CLOCKS = 1 keeps the clocks ideal, for a database without its tree.
set ::clock_tree_built [expr {!([info exists ::env(RC_IDEAL_CLOCKS)] && $::env(RC_IDEAL_CLOCKS))}]
read_sdc $::env(RC_CONSTRAINTS)/func.sdc
if {$::clock_tree_built} {
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
load_parasitics
report_worst_slack -max -digits 1
report_tns -digits 1
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# NETS
set block [ord::get_db_block]
if {[info exists ::env(RC_NETS)]} {
    set channel [open $::env(RC_NETS) r]
    set names [split [string trim [read $channel]] \n]
    close $channel
} else {
    # Nets on the worst setup path of each endpoint, taken in order of slack. Clock nets are left out, and so are
    # nets driven by a port or loaded by ports alone, whose far end is outside the layout.
    set names {}
    set seen {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        foreach pin [lreverse [[$path_end path] pins]] {
            if {![$pin is_driver] || [$pin is_top_level_port]} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] < 2} continue
            set name [$net getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name [$path_end slack]
            lappend names $name
            if {[llength $names] >= $::env(RC_NET_COUNT)} break
        }
        if {[llength $names] >= $::env(RC_NET_COUNT)} break
    }
    set channel [open $::env(RC_OUT).nets w]
    puts $channel [join $names \n]
    close $channel
}

# ARCS
proc location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { return "- -" }
    lassign [[$iterm getInst] getLocation] x y
    return "$x $y"
}

set out [open $::env(RC_OUT) w]
puts $out [join {net driver load rise fall slew_rise slew_fall driver_x driver_y load_x load_y slack wire_cap} \t]
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq "" || [$block findNet $name] eq "NULL"} {
        puts $out [join [list $name - - absent] \t]
        continue
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
        puts $out [join [list $name - - drivers [llength $drivers]] \t]
        continue
    }
    set driver [lindex $drivers 0]
    set slack [get_property $driver slack_max]
    set wire_cap [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
    foreach load [sta::net_load_pins $net] {
        if {[$load is_top_level_port]} continue
        set rise -
        set fall -
        foreach edge [get_timing_edges -from $driver -to $load] {
            set rise [get_property $edge delay_max_rise]
            set fall [get_property $edge delay_max_fall]
        }
        puts $out [join [list $name [get_full_name $driver] [get_full_name $load] $rise $fall \
            [get_property $load slew_max_rise] [get_property $load slew_max_fall] \
            {*}[location $driver] {*}[location $load] $slack $wire_cap] \t]
    }
}
close $out
puts "rc_correlation: [llength $names] nets written to $::env(RC_OUT)"
