# Branch buffers that the builder left far from their loads move first, before any leaf is chosen below.
source [file join [file dirname [info script]] clock_branches.tcl]
source [file join [file dirname [info script]] clock_macros.tcl]
# Stragglers move before the scan chains are ordered by leaf buffer.
source [file join [file dirname [info script]] clock_stragglers.tcl]
source [file join [file dirname [file dirname [info script]]] scan restitch.tcl]

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again with the clocks propagated.
set ::clock_tree_built 1
source [file join $::env(MANDOLA_CONSTRAINTS) flow.sdc]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns

# TRUNK
# The nets from the clock ports to the first branch points carry the longest runs, so they get double spacing. They
# keep the minimum width: the deck forbids M4 and M6 widths that are even multiples of the minimum, and bends in wide
# M4 (M4.W.3, M6.W.3 and M4.AUX.3, 11 markers on the second full run's trunk at double width). The rule goes on
# after repair, since repair_timing can stop on nets with a rule of their own (ODB-0445).
create_ndr -name clock_trunk -spacing {M4:M5 0.048 M6 0.064}
foreach port {clk_core clk_noc} {
    set root [[ord::get_db_block] findNet $port]
    set trunk [list $root]
    foreach sink [$root getITerms] {
        if {[$sink isInputSignal]} {
            foreach output [[$sink getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend trunk [$output getNet] }
            }
        }
    }
    foreach net $trunk {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    utl::info FLW 914 "$port trunk: [llength $trunk] nets on the wide rule."
}

