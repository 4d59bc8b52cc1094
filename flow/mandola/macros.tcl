set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set ::core_x [expr {[$core xMin] / double($dbu)}]
set ::core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# MACROS BY MASTER
proc macro_order {name} {
    if {[regexp -nocase {ram_lo} $name]} { return 0 }
    if {[regexp -nocase {ram_hi} $name]} { return 1 }
    if {[regexp {(\d+)\D*$} $name -> index]} { return $index }
    return 0
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [macro_order [$inst getName]] $inst] }
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $found] { lappend ordered [lindex $entry 1] }
    return $ordered
}

set heads [macros_of fakeram_256x64]
set banks [macros_of fakeram_256x128]
set halves [macros_of fakeregfile_128x64]
if {[llength $heads] != 1 || [llength $banks] != 4 || [llength $halves] != 2} {
    error "macros.tcl: found [llength $heads] head tables, [llength $banks] banks, [llength $halves] row-store halves"
}

# GRID
# x on the site grid, y on 2.16 um, where rows (0.27 um) and M4 tracks (0.048 um) meet, so the macros' M4 pins sit on tracks.
set site_step 0.054
set row_step 2.16
proc snap {value step} { expr {$step * floor($value / $step + 1e-9)} }

proc place {inst x y orientation} {
    set name [$inst getName]
    place_macro -macro_name $name -location [list [expr {$::core_x + $x}] [expr {$::core_y + $y}]] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] ([[$inst getMaster] getName]) at $x $y $orientation"
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# ENTRY BANKS AND HEAD TABLE
# Along the north edge, west to east: the head table with pins east, then two facing pairs of banks. In each pair
# the first bank is mirrored (pins east) and the second is native (pins west), across a crossbar channel.
set hash_strip 22.68       ;# between the west edge and the head table, for the hash pipeline
set head_gap 15.0          ;# head-table pins to the back of bank 0
set crossbar_channel 15.0
set pair_gap 10.0          ;# backs of banks 1 and 2, two halos

lassign [master_size [lindex $heads 0]] head_width head_height
lassign [master_size [lindex $banks 0]] bank_width bank_height

set x [snap $hash_strip $site_step]
place [lindex $heads 0] $x [expr {$core_height - $head_height}] MY
set x [snap [expr {$x + $head_width + $head_gap}] $site_step]
foreach {first second} $banks {
    place $first $x [expr {$core_height - $bank_height}] MY
    set x [snap [expr {$x + $bank_width + $crossbar_channel}] $site_step]
    place $second $x [expr {$core_height - $bank_height}] R0
    set x [snap [expr {$x + $bank_width + $pair_gap}] $site_step]
}

# ROW STORE
# Flush with the north-east corner, pins west towards the reorder commit logic, the second half below the first.
set half_gap 10.0
lassign [master_size [lindex $halves 0]] half_width half_height
set x [expr {$core_width - $half_width}]
set y [expr {$core_height - $half_height}]
place [lindex $halves 0] $x $y R0
set y [snap [expr {$y - $half_gap - $half_height}] $row_step]
place [lindex $halves 1] $x $y R0
