# Judges the logs of flow/check/placed.tcl: every expected item passed, nothing was said while the SDC was read,
# and each run got to its end.
set expected {unclocked macro_count macro_inside macro_fixed macro_grid macro_overlap placement placed supply_pins grid_VDD grid_VSS}
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

foreach log $argv {
    set mode [file rootname [file tail $log]]
    if {![file exists $log]} {
        fail "$mode: no log"
        continue
    }
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel

    set in_sdc 0
    set seen {}
    set done 0
    foreach line $lines {
        if {$line eq "CHECK-SDC-BEGIN"} { set in_sdc 1; continue }
        if {$line eq "CHECK-SDC-END"} { set in_sdc 0; continue }
        if {$in_sdc && [regexp {^\[(WARNING|ERROR) [A-Z]+-\d+\]|^(Warning|Error):} $line]} { fail "$mode: reading the SDC: $line" }
        if {[regexp {^CHECK (\S+) (PASS|FAIL) ?(.*)$} $line -> item verdict detail]} {
            lappend seen $item
            if {$verdict ne "PASS"} { fail "$mode: $item: $detail" }
        } elseif {[regexp {^CHECK } $line]} {
            fail "$mode: unparsed line: $line"
        }
        if {[regexp "^CHECKS DONE $mode\$" $line]} { set done 1 }
    }
    if {!$done} { fail "$mode: the check did not finish" }
    set wanted $expected
    if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"} {
        set wanted [lsearch -all -inline -not -exact $wanted placement]
    }
    if {$mode ne "shift"} { lappend wanted unconstrained }
    foreach item $wanted {
        if {$item ni $seen} { fail "$mode: no result for $item" }
    }
    puts "$mode: [llength $seen] items read"
}

if {$failures} {
    puts "ci-flow: $failures failures"
    exit 1
}
puts "ci-flow: [llength $argv] modes, all items passed[expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global" ? ", cell legality not judged after global placement" : ""}]"
