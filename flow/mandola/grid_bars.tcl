read_db $::env(BARS_DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# M5 BARS
# Where a macro's pin edge cuts an M7 strap, pdngen lands the stack on M4 with a five-cut via whose M5 plate is
# 336 nm long, and bridges it on M5 with a bar of the same length. The kit's rules forbid an M5 edge whose length is
# an even multiple of the minimum width (48 to 480 nm). Shortening the bar leaves the via plate sticking out, which
# the rules read as a bend, so each such bar grows by one minimum width and covers the plate. It grows at its east
# end: at the west ends of bank 3's bars a bank read-data wire ends 69 nm away, inside the 72 nm that a wide M5
# shape needs, while the east ends keep 79 nm on the release layout.
set layer [$tech findLayer M5]
set step [$layer getWidth]
set longest [expr {20 * $step}]
set widened 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            set length [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            if {$height >= $length || $length > $longest || $length % (2 * $step) != 0} continue
            set shape [$box getWireShapeType]
            lassign [list [$box xMin] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]] x0 y0 x1 y1
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
            incr widened
        }
    }
}
utl::info FLW 960 "Grid bars: $widened M5 bars lengthened by [expr {$step / double([$block getDbUnitsPerMicron])}] um."

write_db $::env(BARS_DB_OUT)
