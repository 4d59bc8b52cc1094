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

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers [lmap layer [$tech getLayers] { $layer getName }]
set out [open $::env(RC_OUT) w]

# STEINER LENGTH
# One fF per um turns each net's estimated wire capacitance into its length.
if {$::env(RC_MODE) eq "placement"} {
    set_wire_rc -signal -resistance 1.0 -capacitance 1.0
    set_wire_rc -clock -resistance 1.0 -capacitance 1.0
    estimate_parasitics -placement
    puts $out [join {net use pins steiner} \t]
    foreach sta_net [get_nets *] {
        set net [sta::sta_to_db_net $sta_net]
        set use [$net getSigType]
        if {$use ni {SIGNAL CLOCK}} continue
        set length [expr {[$sta_net wire_capacitance [sta::cmd_scene] max] * 1e15}]
        puts $out [join [list [$net getName] $use [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $length] \t]
    }
}

# GLOBAL ROUTE LENGTH
# Routing layers give their length in um, cut layers their via count.
if {$::env(RC_MODE) eq "global_routing"} {
    # The router's routes are loaded from the database's guides by the first estimate.
    estimate_parasitics -global_routing
    puts $out [join [concat net use pins $layers] \t]
    foreach net [$block getNets] {
        set use [$net getSigType]
        if {$use ni {SIGNAL CLOCK}} continue
        set row [list [$net getName] $use [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
        foreach layer [$tech getLayers] value [grt::route_layer_lengths $net] {
            lappend row [expr {[$layer getRoutingLevel] ? [ord::dbu_to_microns $value] : $value}]
        }
        puts $out [join $row \t]
    }
}
close $out
puts "rc_lengths: $::env(RC_OUT)"
