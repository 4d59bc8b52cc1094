read_db $::env(BARS_DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PARTIAL MACRO STACKS
# Where a macro's pin edge cuts an M7 strap, pdngen lands the macro grid's stack on the pin with a five-cut VIA45
# whose M5 plate is 336 nm long, and covers it with an M5 bar of the same length. The kit's rules forbid an M5 edge
# whose length is an even multiple of the minimum width (48 to 480 nm). A shorter bar leaves the plate as a bend, and
# a longer one came within the router's 72 nm of signal wires at both ends, so each such stack is left out: its VIA45,
# M5 bar, V5, M6 pad and V6 at that point. The macro keeps the stacks of its other straps.
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set step [$m5 getWidth]
set longest [expr {20 * $step}]

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set removed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} continue
            set length [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            if {$height >= $length || $length > $longest || $length % (2 * $step) != 0} continue
            lappend points [box_centre $box]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            lassign [box_centre $box] x y
            set layer [expr {[$box isVia] ? "" : [$box getTechLayer]}]
            foreach point $points {
                lassign $point point_x point_y
                if {abs($y - $point_y) > 1} continue
                set at_point [expr {abs($x - $point_x) <= 1}]
                set pad [expr {$layer eq $m6 && [$box xMin] <= $point_x && [$box xMax] >= $point_x
                    && [$box xMax] - [$box xMin] < 1000}]
                if {($layer eq "" || $layer eq $m5) && $at_point || $pad} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
    if {[llength $points]} {
        utl::info FLW 960 "Grid stacks: $net_name loses [llength $points] partial macro stacks ($removed shapes so far)."
    }
}

write_db $::env(BARS_DB_OUT)
