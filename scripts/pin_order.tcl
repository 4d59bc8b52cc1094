set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set database [setting PIN_ORDER_DB [file join $root build/mandola/final.odb]]
set platform [file normalize [setting PIN_ORDER_PLATFORM [file join $root build/platform/asap7_m7]]]
set document [setting PIN_ORDER_RST [file join $root doc/pin_order.rst]]
if {![file exists $database]} { error "pin_order: $database does not exist" }

# DATABASE AND CONSTRAINTS
# The clock tree is left unbuilt, so the port delays name only their clock and need no timing.
source [file join $platform liberty_suppressions.tcl]
foreach file [glob [file join $platform lib NLDM asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]] { read_liberty $file }
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty [file join $platform lib NLDM $macro.lib]
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

source [file join $root constraints func.sdc]
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set text [read [set channel [open $written]]][close $channel]
file delete $written
set text [string map [list "\\\n" " "] $text]

# CLOCK OF EACH PORT
# Clocks, resets and the test ports that the constraints group as such get none. Every other port takes the clock
# of its port delays, which must be one.
set none {}
set test_names {}
foreach group {reset_ports test_ports core_scan_in core_scan_out noc_scan_in noc_scan_out} {
    if {![info exists $group]} { error "pin_order: the constraints no longer set $group" }
    foreach port [set $group] {
        dict set none [get_full_name $port] 1
        if {$group ne "reset_ports"} { dict set test_names [get_full_name $port] 1 }
    }
}
set clocks {}
set bounded {}
foreach line [split $text \n] {
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> port]} { dict set none $port 1 }
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
        dict set clocks $port $clock 1
    }
    if {[regexp {^set_max_delay -ignore_clock_latency\s+-from (.*\S)\s+(\S+)$} $line -> from bound] && ![string match *-to* $from]} {
        foreach {- port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] { dict set bounded $port $bound }
    }
}

# PINS
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes { dict lappend supplies $name $box }
        continue
    }
    if {[llength $boxes] != 1} { error "pin_order: $name has [llength $boxes] pin shapes, not one" }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set along [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along [expr {([$box xMin] + [$box xMax]) / 2.0}]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along [expr {([$box xMin] + [$box xMax]) / 2.0}]
    } else {
        error "pin_order: $name lies on no edge of the die"
    }
    if {[dict exists $none $name]} {
        set clock none
    } elseif {[dict exists $clocks $name] && [dict size [dict get $clocks $name]] == 1} {
        set clock [dict keys [dict get $clocks $name]]
    } else {
        error "pin_order: $name has port delays on [expr {[dict exists $clocks $name] ? [dict keys [dict get $clocks $name]] : "no clock"}]"
    }
    set base $name
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    set size [expr {$edge in {west east} ? [list [$box getDX] [$box getDY]] : [list [$box getDY] [$box getDX]]}]
    lappend pins [list $base $bit [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
        [expr {$along / $dbu}] $clock [lmap value $size { expr {$value / $dbu} }]]
}

# ROWS
# A bus takes one row for each run of bits on one edge and layer at one pitch.
proc microns {value} { format %.3f $value }
proc same {a b} { expr {abs($a - $b) < 1e-6} }
proc label {base first last} {
    if {$first < 0} { return $base }
    if {$first == $last} { return "$base\[$first\]" }
    return "$base\[$last:$first\]"
}

set rows {}
foreach base [lsort -unique [lmap pin $pins { lindex $pin 0 }]] {
    set bits [lsort -integer -index 1 [lsearch -all -inline -exact -index 0 $pins $base]]
    set runs {}
    foreach pin $bits {
        set run [lindex $runs end]
        set last [lindex $run end]
        if {[llength $run] && [lindex $pin 1] == [lindex $last 1] + 1 && [lrange $pin 2 4] eq [lrange $last 2 4] \
                && [lindex $pin 6] eq [lindex $last 6] && ([llength $run] == 1 \
                || [same [expr {[lindex $pin 5] - [lindex $last 5]}] [expr {[lindex $last 5] - [lindex $run end-1 5]}]])} {
            lset runs end [concat $run [list $pin]]
        } else {
            lappend runs [list $pin]
        }
    }
    foreach run $runs {
        lassign [lindex $run 0] - first direction edge layer start clock
        lassign [lindex $run end] - last - - - end
        set row [list $edge $start [label $base $first $last] $direction $layer [microns $start]]
        if {[llength $run] > 1} {
            lappend row [microns $end] [microns [expr {abs($end - $start) / ([llength $run] - 1)}]]
        } else {
            lappend row "" ""
        }
        lappend rows [lappend row $clock]
    }
}
set rank {west 0 south 1 east 2 north 3}
set rows [lsort -command [list apply {{rank a b} {
    set order [expr {[dict get $rank [lindex $a 0]] - [dict get $rank [lindex $b 0]]}]
    if {$order} { return $order }
    expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}
}} $rank] $rows]

# SUPPLY STRAPS
# Straps that repeat at one pitch share a row.
set straps {}
dict for {name boxes} $supplies {
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    set widths [lsort -unique [lmap box $boxes { microns [expr {[$box getDX] / $dbu}] }]]
    set spans [lsort -unique [lmap box $boxes { list [microns [expr {[$box yMin] / $dbu}]] [microns [expr {[$box yMax] / $dbu}]] }]]
    set centres [lsort -real [lmap box $boxes { expr {(([$box xMin] + [$box xMax]) / 2.0) / $dbu} }]]
    set count [llength $centres]
    set flat [llength [lmap box $boxes { if {[$box getDY] > [$box getDX]} continue; set box }]]
    if {[llength $layers] != 1 || [llength $widths] != 1 || $flat} {
        error "pin_order: $name is not a set of upright straps of one width on one layer"
    }
    # The pattern's pitch is the commonest distance between a strap and one of the next three. Straps with the same
    # offset within that pitch form a class, and each run of a class at that pitch takes one row, so that single
    # straps added between the pairs stand on rows of their own.
    set tally [dict create]
    for {set index 0} {$index < $count} {incr index} {
        for {set next [expr {$index + 1}]} {$next < min($count, $index + 4)} {incr next} {
            dict incr tally [microns [expr {[lindex $centres $next] - [lindex $centres $index]}]]
        }
    }
    set pitch 0
    set best 0
    dict for {distance seen} $tally {
        if {$seen > $best} { set best $seen; set pitch $distance }
    }
    set classes [dict create]
    foreach centre $centres {
        set offset [expr {$pitch > 0 ? [microns [expr {fmod($centre, $pitch)}]] : 0}]
        if {[same $offset $pitch]} { set offset [microns 0] }
        dict lappend classes $offset $centre
    }
    set span [expr {[llength $spans] == 1 ? [join [lindex $spans 0] " to "] : "[lindex $spans 0 0] to [lindex $spans end 1] (varies)"}]
    set runs {}
    dict for {offset members} $classes {
        set run [list [lindex $members 0]]
        foreach centre [lrange $members 1 end] {
            if {[same [expr {$centre - [lindex $run end]}] $pitch]} {
                lappend run $centre
            } else {
                lappend runs $run
                set run [list $centre]
            }
        }
        lappend runs $run
    }
    foreach run [lsort -real -index 0 $runs] {
        lappend straps [list $name $layers [lindex $widths 0] [llength $run] [microns [lindex $run 0]] \
            [microns [lindex $run end]] [if {[llength $run] > 1} { microns $pitch }] $span]
    }
}

# DOCUMENT
proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} { lappend lines $rule; continue }
        lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

proc paragraph {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length "$line $word"] > 79 && $line ne ""} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    return [join [concat $lines [list $line]] \n]
}

proc words {items} {
    if {[llength $items] < 2} { return [join $items] }
    return "[join [lrange $items 0 end-1] {, }] and [lindex $items end]"
}

# Ports named with their bus bits run together
proc names {names} {
    set bits {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { dict lappend bits $base $bit } else { dict set bits $name {} }
    }
    set found {}
    dict for {base indices} $bits {
        if {![llength $indices]} { lappend found "``$base``"; continue }
        set indices [lsort -integer $indices]
        set first [lindex $indices 0]
        set last $first
        foreach bit [concat [lrange $indices 1 end] [list {}]] {
            if {$bit ne "" && $bit == $last + 1} { set last $bit; continue }
            lappend found "``[label $base $first $last]``"
            set first $bit
            set last $bit
        }
    }
    return [words $found]
}

set shapes {}
foreach pin $pins { dict set shapes [lindex $pin 7] [lindex $pin 4] [lindex $pin 3] 1 }
set shape_words {}
dict for {size layers} $shapes {
    set places [lmap layer [dict keys $layers] {
        format "on %s at the %s edge%s" $layer [words [dict keys [dict get $layers $layer]]] \
            [expr {[dict size [dict get $layers $layer]] > 1 ? "s" : ""}]
    }]
    lappend shape_words "[microns [lindex $size 1]] um wide and reaches [microns [lindex $size 0]] um in from the\
        edge, [words $places]"
}
set tester {}
set asynchronous {}
foreach pin $pins {
    lassign $pin base bit - - - - clock
    set name [expr {$bit < 0 ? $base : "$base\[$bit\]"}]
    if {[dict exists $bounded $name]} {
        dict lappend asynchronous [dict get $bounded $name] $name
        continue
    }
    if {$clock ne "none" || ![dict exists $clocks $name] || ![dict exists $test_names $name]} continue
    foreach clock [dict keys [dict get $clocks $name]] { dict lappend tester $clock $name }
}
set tester_words [lmap clock [lsort [dict keys $tester]] { format "%s against %s" [names [dict get $tester $clock]] $clock }]
set bound_words [lmap bound [dict keys $asynchronous] { format "%s within %s ps" [names [dict get $asynchronous $bound]] [expr {round($bound)}] }]

set channel [open $document w]
puts $channel ".. Generated by scripts/pin_order.tcl from the routed database (make pin-order). Do not edit."
puts $channel ""
puts $channel "Mandola-HJP pin order"
puts $channel "====================="
puts $channel ""
puts $channel [paragraph "The block ``mandola`` is [microns [expr {[$die dx] / $dbu}]] x [microns [expr {[$die dy] / $dbu}]]\
    um, with [llength $pins] signal pins and one supply pair. The table below gives every signal pin in order along\
    each edge of the routed layout. Positions are pin centres in um from the die's lower-left corner, taken along\
    the edge, that is y on the west and east edges and x on the south and north edges. Each pin is\
    [join $shape_words {. Other pins are }]. A bus row gives its lowest bit under First and its highest\
    under Last, with the pitch between bits."]
puts $channel ""
set timing_words "The clock is the one against which the ``func`` constraints time the port. Clocks, resets and test\
    ports have none."
if {[llength $bound_words]} {
    append timing_words " The constraints bound [words $bound_words] from their ports, as asynchronous inputs."
}
if {[llength $tester_words]} {
    append timing_words " They time the other test ports as from a tester, [join $tester_words {, and }]."
}
puts $channel [paragraph $timing_words]
puts $channel ""
puts $channel "Signal pins"
puts $channel "-----------"
puts $channel ""
puts $channel [table {Port Direction Edge Layer First Last Pitch Clock} [lmap row $rows {
    lassign $row edge - label direction layer first last pitch clock
    list "``$label``" $direction $edge $layer $first $last $pitch $clock
}]]
puts $channel ""
puts $channel "Supply straps"
puts $channel "-------------"
puts $channel ""
puts $channel [paragraph "The supply pins are upright straps on the top layer. The table gives the centres of the\
    first and last strap in x, in um. Straps that repeat at the pattern's pitch share a row, so each member of a pair\
    has a row of its own, and single straps added between the pairs stand on rows of their own."]
puts $channel ""
puts $channel [table {Pin Layer Width Straps First Last Pitch {Extent in y}} $straps]
close $channel
puts "pin_order: [llength $pins] pins in [llength $rows] rows and [llength $straps] strap rows written to $document"
