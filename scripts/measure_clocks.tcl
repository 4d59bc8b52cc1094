set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set database [setting MEASURE_DB [file join $root build/mandola/final.odb]]
set corner [setting MEASURE_CORNER slow]
set platform [file normalize [setting MEASURE_PLATFORM [file join $root build/platform/asap7_m7]]]
set work [setting MEASURE_WORK [file join $root build/measure]]
set skew_limit 80.0        ;# ps, each domain
set insertion_limit 350.0  ;# ps, clk_core
set judged_corner slow
if {$corner ni {slow fast}} { error "measure_clocks: MEASURE_CORNER is $corner, not slow or fast" }
if {![file exists $database]} { error "measure_clocks: $database does not exist" }

# LIBERTY
# The corner's file list is taken from the flow's own configuration, so that it matches what the flow timed.
set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach name {MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL} { unset -nocomplain ::env($name) }
set libraries [exec make --no-print-directory -s MANDOLA_ROOT=$root PLATFORM_DIR=$platform \
    -f [file join $root flow/mandola/config.mk] -f [file join $platform config.mk] \
    --eval "measure-print: ; @echo \$($variable)" measure-print]
if {![llength $libraries]} { error "measure_clocks: the flow sets no $variable" }
source [file join $platform liberty_suppressions.tcl]
foreach library $libraries { read_liberty $library }
puts "corner: $corner, [llength $libraries] Liberty files"

# DATABASE AND CONSTRAINTS
read_db $database
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
set ::clock_tree_built 1
read_sdc [file join $root constraints/func.sdc]

# PARASITICS
if {[setting MEASURE_SPEF ""] ne ""} {
    read_spef $::env(MEASURE_SPEF)
    puts "parasitics: $::env(MEASURE_SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
    file mkdir $work
    set spef [file join $work [file rootname [file tail $database]].spef]
    write_spef $spef
    read_spef $spef
    puts "parasitics: extracted from the routing into $spef"
} else {
    source [file join $platform setRC.tcl]
    # Clock wires are estimated from M5 as in the flow, since the tree is routed on M4 to M6.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement, no routing in the database"
}

# SINKS
proc ps {value} { expr {[sta::time_ui_sta $value] * 1e12} }

# OpenSTA lists one clock pin for each macro, so every Liberty clock pin of a macro is added here.
set sinks {}
# Spare flops have their clock pins tied low and are no sinks, unless ECO_SPARES names them as taken into use. A spare
# left out whose clock pin still sees a clock is in use unlisted, and fails.
set taken [regexp -all -inline {\S+} [setting ECO_SPARES ""]]
set spares 0
set taken_flops 0
set clocked_spares {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match spare_* $name]} {
        if {$cell in $taken} {
            incr taken_flops
        } else {
            incr spares
            if {[llength [get_property $pin clocks]]} { lappend clocked_spares $name }
            continue
        }
    }
    dict set sinks $name $pin
}
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} { lappend macro_masters [$master getName] }
    }
}
foreach master $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set port [get_lib_pins $master/[get_property $pin lib_pin_name]]
            if {[get_property $port is_clock]} { dict set sinks [get_full_name $pin] $pin }
        }
    }
}

# Clock gates and dividers drive a clock themselves and are left out. The registers behind them are the sinks.
proc drives_clock {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other direction] eq "output" && [sta::is_clock $other]} { return 1 }
    }
    return 0
}

proc active_edge {pin} {
    set found {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {setup hold "Reg Clk to Q" "Latch En to Q"}} continue
        foreach arc [$edge timing_arcs] { lappend found [$arc from_edge_name] }
    }
    $edges finish
    return [lsort -unique $found]
}

set gates 0
set unclocked {}
set arrivals {}
dict for {name pin} $sinks {
    if {[drives_clock $pin]} { incr gates; continue }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set edge [active_edge $pin]
    if {[llength $clocks] != 1 || [llength $edge] != 1} {
        lappend unclocked "$name ([llength $clocks] clocks, active edge [expr {[llength $edge] ? $edge : "not found"}])"
        continue
    }
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked "$name (no arrival)"
        continue
    }
    dict lappend arrivals [lindex $clocks 0] [list [ps $arrival] $name]
}
puts "sinks: [dict size $sinks] clock pins of registers and macros, $gates clock gates and $spares spare flops left out[expr {[llength $taken] ? ", $taken_flops taken spare flops measured" : ""}]"
puts "arrivals: late, at the active edge of each sink, with the derates of the constraints"

# DOMAINS
# report_clock_skew stops on its -clocks option in this OpenSTA build, so every clock is reported at once and the
# figures are picked out by clock.
set reported {}
foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set clock ""
    foreach line [split $text \n] {
        regexp {^Clock (\S+)$} $line -> clock
        if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew$} $line -> figure]} {
            dict set reported $clock $check [format "%.1f ps" [ps $figure]]
        }
    }
}

set verdicts {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set list [expr {[dict exists $arrivals $clock] ? [lsort -real -index 0 [dict get $arrivals $clock]] : {}}]
    lappend verdicts ${clock}_sinks [llength $list] 1 [expr {[llength $list] > 0}] 1
    if {![llength $list]} continue
    lassign [lindex $list 0] minimum first
    lassign [lindex $list end] maximum last
    set mean [expr {[tcl::mathop::+ {*}[lmap item $list { lindex $item 0 }]] / [llength $list]}]
    set skew [expr {$maximum - $minimum}]
    puts [format "%s: %d sinks, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" $clock [llength $list] $minimum $mean $maximum $skew]
    puts "  earliest $first"
    puts "  latest   $last"
    foreach check {setup hold} {
        if {![dict exists $reported $clock $check]} { dict set reported $clock $check none }
    }
    puts "  report_clock_skew: setup [dict get $reported $clock setup], hold [dict get $reported $clock hold] (with uncertainty, derates and CRPR)"
    report_clock_latency -clocks [get_clocks $clock]

    lappend verdicts ${clock}_skew_ps [format %.1f $skew] $skew_limit [expr {$skew <= $skew_limit}] 0
    if {$clock eq "clk_core"} {
        lappend verdicts ${clock}_insertion_max_ps [format %.1f $maximum] $insertion_limit [expr {$maximum <= $insertion_limit}] 0
    }
}
foreach item [lrange $unclocked 0 9] { puts "not measured: $item" }
if {[llength $unclocked] > 10} { puts "not measured: [expr {[llength $unclocked] - 10}] more" }
lappend verdicts unclocked_sinks [llength $unclocked] 0 [expr {![llength $unclocked]}] 1
foreach name [lrange $clocked_spares 0 9] { puts "clocked spare not taken: $name" }
lappend verdicts clocked_spares [llength $clocked_spares] 0 [expr {![llength $clocked_spares]}] 1

# VERDICT
# Sink counts are judged at both corners, the skew and insertion figures at the slow corner only.
set failures 0
foreach {name value limit passed always} $verdicts {
    if {!$always && $corner ne $judged_corner} {
        puts "INFO $name $value $limit"
    } else {
        puts "[expr {$passed ? "PASS" : "FAIL"}] $name $value $limit"
        if {!$passed} { incr failures }
    }
}
if {$failures} {
    puts "CLOCKS FAIL: $failures failed at the $corner corner"
    exit 1
}
puts "CLOCKS PASS at the $corner corner"
