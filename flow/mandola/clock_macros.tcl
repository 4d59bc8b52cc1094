# SRAM CLOCK PINS
# Each macro clock pin gets a buffer of its own, driven from the tree two levels above the leaf buffer of the nearest
# ungated register that shared its clock before the tree. The pins sit high on the macros' inner edges, in channels
# too narrow for a cell, so the buffer stands below the macro and its long wire takes the place of the two levels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# BUFx16f, the tree's own leaf cell: with BUFx12 the four bank clock pins were the latest clk_core sinks (322 to 335 ps
# at SS with placement parasitics on the first release 1.4 run's tree, once its branch buffers had moved), and
# BUFx16f brought them 5.6 ps earlier (runs record Clock trees, section Branch buffers).
set macro_clock_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

proc mandola_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set index 0
foreach entry $::mandola_macro_clock_pins {
    lassign $entry iterm root_name registers
    lassign [mandola_centre [$iterm getBBox]] x y
    set nearest ""
    set nearest_distance 0
    foreach register $registers {
        lassign [mandola_centre [[$register getInst] getBBox]] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $register
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 912 "No ungated register shared $root_name with [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
    }

    set net [$nearest getNet]
    foreach level {leaf branch} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            utl::error FLW 915 "The $level of [$nearest getName] is not a clock buffer."
        }
        set net [[$driver findITerm A] getNet]
    }
    set parent $net

    set name "macro_clock_buffer_$index"
    set buffer [odb::dbInst_create $block $macro_clock_buffer $name]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    # Placed below the macro's halo, under the pin; the next legalization moves the buffer onto a free site.
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set macro_box [[$iterm getInst] getBBox]
    set buffer_x [expr {min(max($x - [$macro_clock_buffer getWidth] / 2, [$macro_box xMin]), [$macro_box xMax])}]
    set buffer_y [expr {[$macro_box yMin] - $halo - [$macro_clock_buffer getHeight]}]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 913 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $name on [$parent getName], beside [[$nearest getInst] getName]."
    incr index
}
