# The wire length that each spare cell can drive at the slow corner with its far pins inside the repair target.
# Usage: sta -no_init -exit scripts/spare_reach.tcl with REACH_PLATFORM (the derived platform folder)
# and REACH_WORK (a scratch folder). Prints one REACH line a cell and exits 1 if a cell's reach is not bracketed.

set platform $::env(REACH_PLATFORM)
set work $::env(REACH_WORK)
file mkdir $work

# LIMITS AND WIRE
# Liberty's max_transition at SS is 320 ps, and repair works to a 10% margin below it.
set slew_limit 320.0
set slew_margin 0.10
set slew_target [expr {$slew_limit * (1.0 - $slew_margin)}]
# The spare's own input is taken at the target too, the worst that repair leaves on the net that feeds it.
set input_slew $slew_target

# Per-micron RC of the platform's M3 (vertical) and M4 (horizontal), in kohm and fF. An L-shaped route runs half
# its length on each, so the mean of the two is taken.
set rc [read [open [file join $platform setRC.tcl]]]
foreach layer {M3 M4} {
    if {![regexp -line "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc -> r c]} {
        error "spare_reach: no RC for $layer in setRC.tcl"
    }
    dict set layer_r $layer $r
    dict set layer_c $layer $c
}
set r_per_um [expr {([dict get $layer_r M3] + [dict get $layer_r M4]) / 2.0}]
set c_per_um [expr {([dict get $layer_c M3] + [dict get $layer_c M4]) / 2.0}]

set drivers {
    INVx1 {A} Y   INVx3 {A} Y   BUFx2 {A} Y   BUFx4 {A} Y
    NAND2x1 {A B} Y   NAND2x2 {A B} Y   NOR2x1 {A B} Y   NOR2x2 {A B} Y
    AOI21x1 {A1 A2 B} Y   OAI21x1 {A1 A2 B} Y   AOI22x1 {A1 A2 B1 B2} Y   OAI22x1 {A1 A2 B1 B2} Y
    AO21x1 {A1 A2 B} Y   SDFHx1 {D} QN
}
set loads 4                    ;# NAND2x1 inputs at the far end
set segments 20
set lengths {}
for {set length 10} {$length <= 400} {incr length 2} { lappend lengths $length }

# NETLIST AND PARASITICS
set verilog [open [file join $work reach.v] w]
set spef [open [file join $work reach.spef] w]
puts $verilog "module reach (in, clk);\n  input in;\n  input clk;"
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"reach\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
foreach {cell inputs output} $drivers {
    foreach length $lengths {
        set tag ${cell}_$length
        puts $verilog "  wire w_$tag;"
        set pins [lmap pin $inputs { format ".%s(in)" $pin }]
        if {$cell eq "SDFHx1"} { lappend pins ".CLK(clk)" ".SE(in)" ".SI(in)" }
        puts $verilog "  ${cell}_ASAP7_75t_L d_$tag ([join $pins {, }], .$output\(w_$tag\));"
        for {set load 0} {$load < $loads} {incr load} {
            puts $verilog "  NAND2x1_ASAP7_75t_L l${load}_$tag (.A(w_$tag), .B(in));"
        }
        set r_segment [expr {$r_per_um * $length / $segments}]
        set c_segment [expr {$c_per_um * $length / $segments}]
        puts $spef "*D_NET w_$tag [expr {$c_per_um * $length}]\n*CONN\n*I d_$tag:$output O"
        for {set load 0} {$load < $loads} {incr load} { puts $spef "*I l${load}_$tag:A I" }
        puts $spef "*CAP"
        for {set node 1} {$node <= $segments} {incr node} { puts $spef "$node w_$tag:$node $c_segment" }
        puts $spef "*RES"
        puts $spef "1 d_$tag:$output w_$tag:1 $r_segment"
        for {set node 1} {$node < $segments} {incr node} {
            puts $spef "[expr {$node + 1}] w_$tag:$node w_$tag:[expr {$node + 1}] $r_segment"
        }
        for {set load 0} {$load < $loads} {incr load} {
            puts $spef "[expr {$segments + 1 + $load}] w_$tag:$segments l${load}_$tag:A 0.0001"
        }
        puts $spef "*END\n"
    }
}
puts $verilog "endmodule"
close $verilog
close $spef

# TIMING AT SS
foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob [file join $platform lib NLDM asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]] { read_liberty $file }
}
read_liberty [lindex [glob [file join $platform lib NLDM asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]] 0]
read_verilog [file join $work reach.v]
link_design reach
create_clock -name reach -period 10000 [get_ports clk]
set_input_transition $input_slew [get_ports {in clk}]
read_spef [file join $work reach.spef]

puts [format "REACH wire %.1f ohm/um, %.3f fF/um; target %.0f ps at the far pins (limit %.0f ps, margin %.0f%%); input slew %.0f ps" \
    [expr {1000 * $r_per_um}] $c_per_um $slew_target $slew_limit [expr {100 * $slew_margin}] $input_slew]
set unbracketed 0
foreach {cell inputs output} $drivers {
    set reach ""
    set previous_length 0
    set previous_slew 0.0
    foreach length $lengths {
        set slew [get_property [get_pins l0_${cell}_$length/A] slew_max]
        if {$slew > $slew_target} {
            if {$previous_length == 0} break
            set reach [expr {$previous_length + ($slew_target - $previous_slew) / ($slew - $previous_slew) * ($length - $previous_length)}]
            break
        }
        set previous_length $length
        set previous_slew $slew
    }
    if {$reach eq ""} {
        puts "REACH $cell: not bracketed between [lindex $lengths 0] and [lindex $lengths end] um"
        incr unbracketed
        continue
    }
    set slew_100 [get_property [get_pins l0_${cell}_100/A] slew_max]
    puts [format "REACH %-8s %6.1f um  (%.0f ps at 100 um)" $cell $reach $slew_100]
}
if {$unbracketed} { exit 1 }
