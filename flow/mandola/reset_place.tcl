# NOC RESET SYNCHRONIZER AND BYPASS
# Global placement leaves the synchronizer and its test bypass beside the reset pins at the south-west corner, but
# the NoC logic that the bypass output resets sits at the east edge, and the tree stage later moves the two flops
# there. The flops, the bypass gates that read the second stage and the gates that feed only them are moved here to
# the centre of the logic they reset, so that only the port nets rst_noc_n and test_mode cross the die. Legalization
# and repair follow as usual.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reset_is_repeater {inst} { regexp {^(BUF|INV|HB)x} [[$inst getMaster] getName] }

proc reset_is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]}
}

proc reset_outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc reset_centre {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set first [$block findInst u_noc_reset_sync.u_first]
set second [$block findInst u_noc_reset_sync.u_second]
if {$first eq "NULL" || $second eq "NULL"} {
    utl::error FLW 930 "u_noc_reset_sync.u_first or u_second is not in the netlist."
}

# BYPASS GATES
set moved [dict create [$first getId] $first [$second getId] $second]
set bypass {}
foreach iterm [[[$second findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [reset_is_logic $inst] && ![dict exists $moved [$inst getId]]} {
        dict set moved [$inst getId] $inst
        lappend bypass $inst
    }
}
if {![llength $bypass]} {
    utl::error FLW 931 "No bypass gate reads u_noc_reset_sync.u_second."
}

# GATES THAT FEED ONLY THESE
# Tie cells and the test_mode and reset gates of the bypass come along. A cell on a port net stays at its port.
set grown 1
while {$grown} {
    set grown 0
    dict for {id inst} $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach source [$net getITerms] {
                set driver [$source getInst]
                if {![$source isOutputSignal] || [dict exists $moved [$driver getId]] || ![reset_is_logic $driver]} continue
                set private 1
                foreach driver_term [$driver getITerms] {
                    set driver_net [$driver_term getNet]
                    if {$driver_net eq "NULL" || [$driver_net getSigType] ne "SIGNAL"} continue
                    if {[llength [$driver_net getBTerms]]} { set private 0 }
                    if {![$driver_term isOutputSignal]} continue
                    foreach load [$driver_net getITerms] {
                        if {[$load isInputSignal] && ![dict exists $moved [[$load getInst] getId]]} { set private 0 }
                    }
                }
                if {$private} {
                    dict set moved [$driver getId] $driver
                    set grown 1
                }
            }
        }
    }
}

# LOGIC UNDER RESET
# The bypass outputs are followed through buffers and inverters to the cells they reset.
set sinks {}
set repeaters {}
set frontier $bypass
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        foreach net [reset_outputs $inst] {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal] || [dict exists $moved [$load getId]]} continue
                if {[reset_is_repeater $load] && $load ni $repeaters} {
                    lappend repeaters $load
                    lappend next $load
                } elseif {![reset_is_repeater $load]} {
                    lappend sinks [$load getLocation]
                }
            }
        }
    }
    set frontier $next
}
if {![llength $sinks]} {
    utl::error FLW 932 "The NoC reset bypass drives no logic."
}
lassign [reset_centre $sinks] centre_x centre_y

# PLACEMENT
# Flops first, then the gates, side by side in one row.
set row [list $first $second]
dict for {id inst} $moved {
    if {$inst ne $first && $inst ne $second} { lappend row $inst }
}
set x $centre_x
foreach inst $row {
    $inst setLocation $x $centre_y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
}

# Buffers that global placement put on the bypass outputs go to the centre of their loads, deepest first.
foreach repeater [lreverse $repeaters] {
    set loads {}
    foreach net [reset_outputs $repeater] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getLocation] }
        }
    }
    if {[llength $loads]} {
        $repeater setLocation {*}[reset_centre $loads]
    }
}
utl::info FLW 933 [format "NoC reset synchronizer, %d bypass gates and %d other cells moved to %.1f %.1f um, the centre of %d\
  cells under reset; %d buffers on the way re-centred." [llength $bypass] [expr {[dict size $moved] - 2 - [llength $bypass]}] \
  [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $sinks] [llength $repeaters]]
