set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {[$die dx] / double($dbu)}]
set ::die_height [expr {[$die dy] / double($dbu)}]

# PORTS BY INTERFACE
# Bits in ascending order, then the handshake.
proc ports_like {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
        lappend found [list $index $name]
    }
    if {![llength $found]} { error "pins.tcl: no port matches $pattern" }
    set names {}
    foreach entry [lsort -integer -index 0 $found] { lappend names [lindex $entry 1] }
    return $names
}

set ingress [concat [ports_like s_axis_tdata*] [ports_like s_axis_tvalid] [ports_like s_axis_tlast] [ports_like s_axis_tready]]
set egress [concat [ports_like m_axis_tdata*] [ports_like m_axis_tvalid] [ports_like m_axis_tlast] [ports_like m_axis_tready]]
set clocks_resets [concat [ports_like clk_core] [ports_like clk_noc] [ports_like rst_core_n] [ports_like rst_noc_n]]
set test [concat [ports_like scan_en] [ports_like test_mode] [ports_like scan_in*] [ports_like scan_out*]]

# EDGES
# Ingress on the west edge, egress on the east edge below the row store, clocks and resets at the south-west
# corner with the scan and test pins next to them on the south edge. Pins sit on M4 tracks (west, east) or M5 tracks
# (south), both 0.048 um apart from 0.012 um. The flow sources this file inside a procedure, so shared values are global.
set ::track_pitch 0.048
set ::track_offset 0.012
set ::pin_width 0.024
set ::pin_length 0.192

proc on_track {value} {
    expr {$::track_offset + $::track_pitch * round(($value - $::track_offset) / $::track_pitch)}
}

proc place_edge {names edge first last} {
    set step [expr {$::track_pitch * floor(($last - $first) / [llength $names] / $::track_pitch)}]
    if {$step < 2 * $::track_pitch} { error "pins.tcl: [llength $names] pins do not fit between $first and $last on the $edge edge" }
    set position [on_track $first]
    foreach name $names {
        switch $edge {
            west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size [list $::pin_length $::pin_width] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $::die_width $position] -pin_size [list $::pin_length $::pin_width] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

set corner_keepout 3.0
set egress_top 50.0        ;# below the row store in the north-east corner
set clock_end 11.0
set test_end 40.0

place_edge $ingress west $clock_end [expr {$::die_height - $corner_keepout}]
place_edge $egress east $corner_keepout $egress_top
place_edge $clocks_resets south $corner_keepout $clock_end
place_edge $test south $clock_end $test_end
