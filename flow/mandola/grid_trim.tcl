read_db $::env(TRIM_DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# M5 BARS
# Where a macro's pin edge cuts an M7 strap, pdngen bridges the stacked vias on M5 with a bar as long as the overlap.
# The kit's rules forbid an M5 edge whose length is an even multiple of the minimum width (48 to 480 nm), and at
# bank 3's west edge the bars came out 336 nm long. Each such bar loses one minimum width at its east end, which
# keeps the via enclosure and adds no metal next to the routing.
set layer [$tech findLayer M5]
set step [$layer getWidth]
set longest [expr {20 * $step}]
set trimmed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            set length [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            if {$height >= $length || $length > $longest || $length % (2 * $step) != 0} continue
            set shape [$box getWireShapeType]
            lassign [list [$box xMin] [$box yMin] [expr {[$box xMax] - $step}] [$box yMax]] x0 y0 x1 y1
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
            incr trimmed
        }
    }
}
utl::info FLW 960 "Grid trim: $trimmed M5 bars shortened by [expr {$step / double([$block getDbUnitsPerMicron])}] um."

write_db $::env(TRIM_DB_OUT)
