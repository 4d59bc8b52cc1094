# PADDING
# The tree and repair legalize again, so the placement stage's spacing is set again
source [file join [file dirname [file normalize [info script]]] padding.tcl]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6, so M5's figure is nearer.
set_wire_rc -clock -layer M5

# NOC RESET SYNCHRONIZER
# The synchronizer sits near the reset port at the south-west corner, while every other clk_noc register is at the
# east edge, so the tree gave its flops a branch of their own and their clock came 65 ps after the egress port
# registers. Both flops are moved to the egress registers before the tree, so that they share a leaf with them.
set block [ord::get_db_block]
set egress_x 0
set egress_y 0
set egress_count 0
foreach bterm [$block getBTerms] {
    if {![string match m_axis_t* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        # Past the port buffer to the register
        if {[string match BUF* [[$driver getMaster] getName]]} {
            foreach input [[[$driver findITerm A] getNet] getITerms] {
                if {[$input isOutputSignal]} { set driver [$input getInst] }
            }
        }
        lassign [$driver getLocation] x y
        incr egress_x $x
        incr egress_y $y
        incr egress_count
    }
}
if {!$egress_count} { utl::error FLW 916 "No register drives an m_axis output." }
set egress_x [expr {$egress_x / $egress_count}]
set egress_y [expr {$egress_y / $egress_count}]
# The flops go side by side. Placed on one spot, the second one's clock pin was left off the tree (CTS-0179).
foreach stage {u_first u_second} {
    set flop [$block findInst u_noc_reset_sync.$stage]
    if {$flop eq "NULL"} { utl::error FLW 917 "u_noc_reset_sync.$stage is not in the netlist." }
    $flop setLocation $egress_x $egress_y
    incr egress_x [[$flop getMaster] getWidth]
}
utl::info FLW 918 "NoC reset synchronizer moved beside the $egress_count egress port registers."

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers that feed them.
# Their clock pins are taken off the clock nets here and joined to the ungated register tree after the tree is built.
set ::mandola_macro_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        set registers {}
        foreach sink [$net getITerms] {
            set master [[$sink getInst] getMaster]
            if {[$sink isOutputSignal] || [$master isBlock] || [string match ICG* [$master getName]]} continue
            lappend registers $sink
        }
        lappend ::mandola_macro_clock_pins [list $iterm [$net getName] $registers]
        $iterm disconnect
    }
}
utl::info FLW 910 "Detached [llength $::mandola_macro_clock_pins] macro clock pins before the tree."
if {[llength $::mandola_macro_clock_pins] != 9} {
    utl::error FLW 911 "Expected nine macro clock pins (five SRAMs, two register files with two clocks each)."
}
