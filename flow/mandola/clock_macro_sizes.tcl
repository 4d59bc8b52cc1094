# SRAM CLOCK BUFFER SIZES
# Each SRAM clock buffer (clock_macros.tcl) is sized from the extracted arrivals of the routed tree that it hangs on.
# An SRAM clock pin that comes before every register of its clock, or after every one, sets the clock's skew alone:
# on the release 1.4 run of cf8c2fe, bank 2's pin came 13.3 ps before every register with a BUFx16f and gave a skew
# of 81.2 ps. The placement estimates of the clock stage could not have said so: there, on the same tree, the bank
# pins read 292 ps, amid the registers, against 237 to 267 ps once extracted (runs record Clock trees, section SRAM
# clock buffers). So the ECO stage, which reads the extracted routing, sizes them. The window of a pin is where it
# keeps its clock's skew within the budget below: no earlier than the latest register less the budget, no later than
# the earliest register plus it. A buffer whose pin arrives inside its window stays as it is, since an early SRAM clock
# gives the read paths time. Any other takes, from the sizes below, the one that arrives earliest inside the window,
# or, if none does, the one that comes nearest to it. The arrivals are the slow corner's, late.
# Requires: the constraints read with propagated clocks, and the extracted parasitics read.
# BUFx6f and smaller are left out, so that each of these long clock wires keeps a strong driver.
set macro_clock_sizes {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
# ps: the plan's skew target of 80 ps, less 8 ps for the change that routing the block again brings (1.1 to 3.3 ps
# at the SRAM pins between the routed and the final database of the release 1.4 run of cf8c2fe)
set macro_clock_budget 72.0
set macro_clock_expected 9
set macro_clock_block [ord::get_db_block]

proc macro_clock_ps {value} { expr {[sta::time_ui_sta $value] * 1e12} }

# Earliest and latest register clock arrivals of each clock. SRAM clock pins are left out of the span, since they
# are what is sized here. Spare flops have tied clocks and are no sinks; clock gates drive a clock and are left out,
# as the clock measurement leaves them out.
set macro_clock_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} { lappend macro_clock_masters [$master getName] }
    }
}
set macro_clock_span {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match spare_* $name]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_clock_masters} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set clock [get_name [lindex $clocks 0]]
    set arrival [macro_clock_ps $arrival]
    if {![dict exists $macro_clock_span $clock]} {
        dict set macro_clock_span $clock [list $arrival $arrival]
    } else {
        lassign [dict get $macro_clock_span $clock] early late
        dict set macro_clock_span $clock [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
    }
}

set macro_clock_count 0
set macro_clock_resized 0
foreach inst [$macro_clock_block getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} continue
    set sink ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set sink $iterm }
    }
    if {$sink eq ""} { utl::error FLW 940 "[$inst getName] drives no clock pin." }
    set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { utl::error FLW 941 "[get_full_name $pin] has [llength $clocks] clocks." }
    set clock [get_name [lindex $clocks 0]]
    if {![dict exists $macro_clock_span $clock]} { utl::error FLW 942 "No register arrival on $clock." }
    lassign [dict get $macro_clock_span $clock] early late
    set low [expr {$late - $macro_clock_budget}]
    set high [expr {$early + $macro_clock_budget}]
    set original [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
    set arrival [macro_clock_ps [get_property $pin arrival_max_rise]]
    incr macro_clock_count
    if {$arrival >= $low && $arrival <= $high} {
        utl::info FLW 944 [format "%s: %s, %s at %.1f ps inside %s's window %.1f to %.1f ps, kept" \
            [$inst getName] [get_full_name $pin] $original $arrival $clock $low $high]
        continue
    }
    set best ""
    set best_distance 0
    set tried {}
    foreach size $macro_clock_sizes {
        set master [lindex [get_lib_cells */${size}_ASAP7_75t_L] 0]
        if {$master eq ""} { utl::error FLW 943 "No ${size}_ASAP7_75t_L in the libraries." }
        replace_cell [get_cells [$inst getName]] $master
        set trial [macro_clock_ps [get_property $pin arrival_max_rise]]
        # Inside the window, an earlier arrival ranks first; outside it, the distance to the window, after all inside.
        set rank [expr {$trial < $low ? 1e6 + $low - $trial : ($trial > $high ? 1e6 + $trial - $high : $trial)}]
        lappend tried [format "%s %.1f" $size $trial]
        if {$best eq "" || $rank < $best_distance} {
            set best $size
            set best_distance $rank
        }
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${best}_ASAP7_75t_L] 0]
    set final [macro_clock_ps [get_property $pin arrival_max_rise]]
    if {$best ne $original} { incr macro_clock_resized }
    utl::info FLW 944 [format "%s: %s, %s at %.1f ps outside %s's window %.1f to %.1f ps, now %s at %.1f ps (tried: %s)" \
        [$inst getName] [get_full_name $pin] $original $arrival $clock $low $high $best $final [join $tried ", "]]
}
if {$macro_clock_count != $macro_clock_expected} {
    utl::error FLW 945 "Found $macro_clock_count SRAM clock buffers, not $macro_clock_expected."
}
utl::info FLW 946 "SRAM clock buffers: $macro_clock_resized of $macro_clock_count resized."
