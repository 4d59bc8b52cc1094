# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# STRAP SIZES
# Bumps feed each rail every 50 um on the M7 straps, VDD and VSS half a bump pitch apart. An M7 pitch of 10 um puts
# every fifth pair under a bump of each rail. At about 2 W/mm2 (3.3 A/mm2 at 0.63 V) a bump carries 8 mA; keeping its
# drop under 3% (19 mV) with sources spread under a 16 um pad needs an effective mesh resistance of about 4 ohm/sq.
# M6 and M7 have about 0.4 ohm/sq and straps of at most 0.544 um. Each M7 strap is doubled (two 0.544 um straps per
# rail in 10 um: 3.7 ohm/sq across); M6 runs one 0.416 um strap per rail every 3.78 um (3.5 ohm/sq along), which the
# rails below bring to about 2.4 ohm/sq. The row store sits 25 um from the nearest VDD bump, and M6 carries its
# current sideways over the macros, where there are no rails below.
set strap_width 0.544
set m7_pitch 10.0
set m7_inset 1.0          ;# first strap inside the narrowest macro
set m7_twin_step 1.088     ;# second strap of the same rail, one strap width apart
set m6_width 0.416
set m6_pitch 3.78          ;# 7 rail pairs, so both rails' straps sit centred on their own rails
# Offsets count to a strap's centre. At 0.54 um each strap is centred on a rail of its own net, which keeps the
# rail stacks' M6 pads out of the other net's straps (at 0.126 they touched and shorted).
set m6_offset 0.54

# The row-store halves are only 8.36 um wide, so the M7 pattern is aligned to the narrowest macro: one strap pair of
# each rail then crosses it (at 1.0 and 6.0 um from its west edge).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set narrowest ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {$narrowest eq "" || [[$inst getMaster] getWidth] < [[$narrowest getMaster] getWidth]} { set narrowest $inst }
}
set m7_offset [expr {fmod(([[$narrowest getBBox] xMin] - [[$block getCoreArea] xMin]) / double($dbu) + $m7_inset, $m7_pitch)}]

# The deck wants 45 nm between V6 cuts; pdngen's default arrays leave 34 nm.
set v6_cut_pitch {0.078 0.078}

# STANDARD-CELL GRID
# Rails reach the M7 straps through stacked vias where they cross. pdngen drops those stacks next to an M6 strap
# of its own grid and then fails on unconnected rails (PDN-0179), so the M6 straps form a second grid.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
foreach offset [list $m7_offset [expr {$m7_offset + $m7_twin_step}]] {
    add_pdn_stripe -grid {core} -layer {M7} -width $strap_width -spacing [expr {$m7_pitch / 2 - $strap_width}] \
        -pitch $m7_pitch -offset $offset
}

# EAST STRIP M7
# The row-store halves stand at the core's east edge and draw 5 mW each, the block's densest load. Their VSS straps
# lie under the east column of VSS bumps, while their VDD current runs about 20 um west on M6 to the nearest VDD
# bump column. Single straps are added midway between the strap pairs (the free slot at 3.044 um past each VDD pair
# and at 3.044 um past each VSS pair): VSS over the halves and their halo, and VDD under the pad of the VDD bump
# column nearest to the halves. The halves are found as the macros that reach the core's east edge, and the bump
# columns come from the bump array (flow/mandola/bumps.tcl).
source [file join [file dirname [info script]] bumps.tcl]
set core [$block getCoreArea]
set east_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] == [$core xMax]} { lappend east_macros $inst }
}
if {![llength $east_macros]} { error "pdn: no macro reaches the core's east edge" }
set east_west ""
foreach inst $east_macros {
    set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    if {$east_west eq "" || $x < $east_west} { set east_west $x }
}
set vdd_column ""
foreach site [mandola_bump_sites VDD $block] {
    set x [lindex $site 0]
    if {$x < $east_west && ($vdd_column eq "" || $x > $vdd_column)} { set vdd_column $x }
}
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set slot_step [expr {($m7_twin_step + $m7_pitch / 2) / 2}]   ;# from a pair's first strap to the slot after it
set east_straps {}
for {set x [expr {$core_x0 + $m7_offset - $m7_pitch}]} {$x < $core_x1} {set x [expr {$x + $m7_pitch / 2}]} {
    set slot [expr {$x + $slot_step}]
    if {$slot - $strap_width / 2 <= $core_x0 || $slot + $strap_width / 2 >= $core_x1} continue
    if {$slot >= $east_west - $::env(MACRO_HALO)} {
        lappend east_straps VSS $slot
    } elseif {abs($slot - $vdd_column) <= $mandola_bump_pad / 2} {
        lappend east_straps VDD $slot
    }
}
foreach {net_name x} $east_straps {
    add_pdn_stripe -grid {core} -layer {M7} -width $strap_width -nets $net_name -pitch $m7_pitch -number_of_straps 1 \
        -offset [expr {$x - $core_x0}]
}
utl::info FLW 950 "East strip: [expr {[llength $east_straps] / 2}] single M7 straps added:\
    [join [lmap {net_name x} $east_straps {format "%s at %.3f um" $net_name $x}] {, }]."

add_pdn_connect -grid {core} -layers {M1 M2}
# One cut a level, with the M3 landing snapped onto an M3 track. Arrays as wide as the M7 strap put a 0.5 um
# M3 bar across 14 tracks at every rail, which the router shorted against. The rails carry only local cell
# current, and the single V6 cut sits on the centre cut of the mesh's array.
add_pdn_connect -grid {core} -layers {M2 M7} -cut_pitch $v6_cut_pitch -max_columns 1 -ongrid {M3}

# M6 MESH
define_pdn_grid -name {mesh} -voltage_domains {CORE}
add_pdn_stripe -grid {mesh} -layer {M6} -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid {mesh} -layers {M6 M7} -cut_pitch $v6_cut_pitch

# A macro grid keeps every other grid off the layers its vias pass through, over the macro and its halo. For the
# M4 to M7 stacks that is M6, which left the M7 straps over each macro tied to the mesh only beyond the macro's
# south end. The core and mesh grids are therefore built here, and the flow's own pdngen call adds the macro
# stacks to the finished grid.
pdngen

# EAST STRIP M6
# The same VDD current crosses to that bump column on M6. Over the halves, their halo and 20 um west of them the M6
# straps are doubled, each new strap centred on a rail of its own net 1.08 um above a mesh strap, and tied to the M7
# straps of its net by the mesh's own via arrays. pdngen cannot limit a strap to part of the core, so the straps and
# vias are written into the database here.
set east_reach 20.0
set east_low [expr {$east_west - $east_reach}]
set east_south ""
foreach inst $east_macros {
    set y [expr {[[$inst getBBox] yMin] / double($dbu) - $::env(MACRO_HALO)}]
    if {$east_south eq "" || $y < $east_south} { set east_south $y }
}
set east_step 1.08
set half [expr {round($m6_width / 2 * $dbu)}]
set m6 [[ord::get_db_tech] findLayer M6]
foreach net_name {VSS VDD} first [list [expr {$m6_offset + $east_step}] [expr {$m6_offset + $east_step + $m6_pitch / 2}]] {
    set net [$block findNet $net_name]
    set mesh_via ""
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} continue
                if {$mesh_via eq "" || [llength [$via getBoxes]] > [llength [$mesh_via getBoxes]]} { set mesh_via $via }
            } elseif {[[$box getTechLayer] getName] eq "M7" && [$box xMax] > $east_low * $dbu} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    if {$mesh_via eq ""} { error "pdn: no M6 to M7 via on $net_name" }
    set swire [odb::dbSWire_create $net ROUTED]
    set east_count 0
    for {set y [expr {[$core yMin] / double($dbu) + $first}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $m6_pitch}]} {
        if {$y < $east_south} continue
        set y_dbu [expr {round($y * $dbu)}]
        odb::dbSBox_create $swire $m6 [expr {round($east_low * $dbu)}] [expr {$y_dbu - $half}] [$core xMax] \
            [expr {$y_dbu + $half}] STRIPE
        foreach x $straps { odb::dbSBox_create $swire $mesh_via $x $y_dbu STRIPE }
        incr east_count
    }
    utl::info FLW 951 "East strip: $east_count M6 straps of $net_name added from x = [format %.2f $east_low] um."
}

pdngen -reset
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}
define_pdn_grid -name {existing} -existing

# MACRO GRID
# The macros' supply pins run on M4 along their full width and meet the M7 straps by stacked vias. They get no M4
# to M6 vias, because the mesh runs parallel to the pins and pdngen would bridge the overlap with 0.066 um M5 bars
# across the macro, a width that is not in the M5 width table. Stacks under an M6 strap of the other rail are
# dropped as obstructed.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} { lappend macro_masters [$master getName] }
}
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells $macro_masters \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid {macros} -layers {M4 M7} -cut_pitch $v6_cut_pitch
