# Reads the placed database afresh with one SDC and prints a CHECK line for each item, then CHECKS DONE.
# flow/check/verdict.tcl judges the log.
set check_mode [file rootname [file tail $::env(CHECK_SDC)]]

proc report {item passed detail} {
    puts "CHECK $item [expr {$passed ? {PASS} : {FAIL}}] $detail"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
puts "CHECK-SDC-BEGIN"
read_sdc $::env(CHECK_SDC)
puts "CHECK-SDC-END"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report unconstrained [check_setup -verbose -unconstrained_endpoints -multiple_clock -loops] $check_mode

# Spare flops have their clock pins tied low, so they are the only registers that may have no clock.
set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]]} continue
    if {[string match spare_* [get_full_name $pin]]} {
        incr spare_flops
        continue
    }
    lappend unclocked [get_full_name $pin]
}
report unclocked [expr {![llength $unclocked]}] \
    "[llength $unclocked] register clock pins without a clock[expr {[llength $unclocked] ? " ([lrange $unclocked 0 4])" : ""}], $spare_flops spare flops tied off"

# MACROS
set core [$block getCoreArea]
set site_step [expr {round(0.054 * $dbu)}]
set track_step [expr {round(0.048 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
report macro_count [expr {[llength $macros] == 7}] "[llength $macros] macros"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    report macro_inside $inside $name
    report macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"
    set on_sites [expr {([$box xMin] - [$core xMin]) % $site_step == 0 || [$box xMin] == [$core xMin] || [$box xMax] == [$core xMax]}]
    set on_tracks [expr {([$box yMin] - [$core yMin]) % $track_step == 0}]
    report macro_grid [expr {$on_sites && $on_tracks}] "$name [$box xMin] [$box yMin]"
}
set overlaps 0
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
            puts "overlap: [$first getName] [$second getName]"
        }
    }
}
report macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# PLACEMENT
# Standard cells are legalized only after global placement, so a globally placed database is not held to it.
if {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"} {
    set placement_failed [catch { check_placement -verbose } violations]
    # check_placement stops with an error on a violation and returns nothing otherwise.
    report placement [expr {!$placement_failed && ($violations eq "" || $violations == 0)}] "check_placement: $violations"
}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
report placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# SUPPLY
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr floating
            if {$floating <= 10} { puts "floating supply: [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
report supply_pins [expr {$floating == 0}] "$floating supply pins off their net"
# Globally placed cells are off the rows, so their rails would stand apart from the grid. There the grid is checked
# with the macros and taps alone, the cells taken off in this session only.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus UNPLACED }
    }
}
foreach net {VDD VSS} {
    set grid_failed [catch { check_power_grid -net $net } grid_result]
    report grid_$net [expr {!$grid_failed}] [lindex [split $grid_result \n] 0]
}

puts "CHECKS DONE $check_mode"
