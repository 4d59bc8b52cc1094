# Holds a floorplanned or placed database and the flow's settings to the floorplan, scan and spare-cell targets of the
# plan.
# Usage: openroad -no_init -no_splash -exit scripts/check_targets.tcl with TARGETS_DB (the database to judge),
# TARGETS_SYNTH_DB (the synthesized netlist as a database, for the starting utilization) and TARGETS_PLATFORM (the
# derived platform folder). Prints one PASS or FAIL line a target and exits 1 on any FAIL or error.

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "check_targets: $name is not set" }
    if {![file exists $::env($name)]} { error "check_targets: $name ($::env($name)) does not exist" }
    return $::env($name)
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

proc is_macro {inst} { expr {[[$inst getMaster] getType] eq "BLOCK"} }
proc is_physical_only {inst} { regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName] }

set halo 5.0
set start_utilization 0.46
set utilization_window 0.02
set aspect 1.4
set aspect_window 0.01
set clock_corner_reach 30.0
set test_corner_reach 60.0
set core_chains 7
set noc_chains 1
set first_stage {sync.*stage_0}

# SYNTHESIZED AREA
# The starting utilization counts the cells of the synthesized netlist, before scan flops and buffers are added.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db [require_env TARGETS_SYNTH_DB]
set synth_block [[$synth_db getChip] getBlock]
set dbu [expr {double([$synth_block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[is_macro $inst]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![is_physical_only $inst]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
odb::dbDatabase_destroy $synth_db

# THE JUDGED DATABASE
read_db [require_env TARGETS_DB]
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# OUTLINE
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $start_utilization) <= $utilization_window}] \
    [format "%.1f%% at synthesis (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $start_utilization}]]

set ratio [expr {$core_width / $core_height}]
verdict outline [expr {abs($ratio - $aspect) <= $aspect * $aspect_window}] \
    [format "core %.2f x %.2f um, %.3f:1, target %.1f:1" $core_width $core_height $ratio $aspect]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[is_macro $inst]} { dict set macros [$inst getName] $inst }
}
proc macro_named {pattern} {
    set found {}
    dict for {name inst} $::macros {
        if {[regexp $pattern $name]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "check_targets: [llength $found] macros match $pattern" }
    return [lindex $found 0]
}
set head [macro_named {head_table}]
set banks {}
foreach index {0 1 2 3} { lappend banks [macro_named "bank_$index\\W"] }
set halves [list [macro_named {ram_lo}] [macro_named {ram_hi}]]
verdict macro_count [expr {[dict size $macros] == 7}] "[dict size $macros] macros, 7 planned"

set north_reach 1.0
foreach inst [concat [list $head] $banks] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    verdict north_edge/[$inst getName] [expr {$core_y1 - $y1 <= $north_reach}] [format "top at %.2f um, core top %.2f um" $y1 $core_y1]
}

# Pins lie on the master's west edge, so a mirrored macro (MY) faces east.
set facing {}
foreach inst [concat [list $head] $banks $halves] {
    dict set facing [$inst getName] [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
}
verdict orientation/head_table [expr {[dict get $facing [$head getName]] eq "east"}] "pins face [dict get $facing [$head getName]], east planned"
foreach index {0 1 2 3} want {east west east west} {
    set inst [lindex $banks $index]
    verdict orientation/bank_$index [expr {[dict get $facing [$inst getName]] eq $want}] "pins face [dict get $facing [$inst getName]], $want planned"
}
foreach inst $halves {
    verdict orientation/[$inst getName] [expr {[dict get $facing [$inst getName]] eq "west"}] "pins face [dict get $facing [$inst getName]], west planned"
}

set channel_minimum 10.0
foreach {first second} $banks {
    set gap [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
    verdict channel/[$first getName] [expr {$gap >= $channel_minimum}] [format "crossbar channel %.2f um, at least %.1f um" $gap $channel_minimum]
}
lassign [box_um [$head getBBox]] x0 y0 x1 y1
verdict place/head_table [expr {$x1 <= $core_x0 + 0.25 * $core_width}] [format "east edge at %.2f um, within the west quarter" $x1]
foreach inst $halves {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    verdict place/[$inst getName] [expr {$x0 >= $core_x0 + 0.75 * $core_width}] [format "west edge at %.2f um, within the east quarter" $x0]
}

# KEEP-OUTS
# The rows are cut back from every macro by its halo, which is what keeps the placer out. Cells are judged too once
# they are legalized; after global placement they may still overlap a halo.
set cut_rows {}
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    dict for {name macro} $macros {
        lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
        set dx [expr {max($mx0 - $rx1, $rx0 - $mx1, 0.0)}]
        set dy [expr {max($my0 - $ry1, $ry0 - $my1, 0.0)}]
        if {max($dx, $dy) < $halo - 0.001} { lappend cut_rows "[$row getName] by $name" }
    }
}
verdict keepout_rows [expr {![llength $cut_rows]}] \
    "[llength $cut_rows] rows inside a $halo um halo[expr {[llength $cut_rows] ? ": [lrange $cut_rows 0 4]" : ""}]"

set legalized [expr {![info exists ::env(TARGETS_STAGE)] || $::env(TARGETS_STAGE) ne "global"}]
set intruders {}
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
    if {[is_macro $inst] || ![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
    dict for {name macro} $macros {
        lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
        set dx [expr {max($mx0 - $cx1, $cx0 - $mx1, 0.0)}]
        set dy [expr {max($my0 - $cy1, $cy0 - $my1, 0.0)}]
        if {max($dx, $dy) < $halo - 0.001} { lappend intruders "[$inst getName] by $name" }
    }
}
if {$legalized} {
    verdict keepouts [expr {![llength $intruders]}] \
        "[llength $intruders] cells inside a $halo um halo[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"
} else {
    puts "INFO  keepouts: cells not judged after global placement, only the rows"
}

# PIN SIDES
proc side_of {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set sides {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            if {$x0 <= $die_x0 + 0.001} { lappend sides west }
            if {$x1 >= $die_x1 - 0.001} { lappend sides east }
            if {$y0 <= $die_y0 + 0.001} { lappend sides south }
            if {$y1 >= $die_y1 - 0.001} { lappend sides north }
            return [list [lsort -unique $sides] $x0 $y0]
        }
    }
    return [list {} 0 0]
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [side_of $bterm] sides x y
    set reach [expr {($x - $die_x0) + ($y - $die_y0)}]
    switch -glob $name {
        s_axis_* { set ok [expr {$sides eq "west"}] }
        m_axis_* { set ok [expr {$sides eq "east"}] }
        clk_* - rst_* { set ok [expr {$sides in {west south} && $reach <= $clock_corner_reach}] }
        scan_en - test_mode { set ok [expr {$sides eq "south" && $reach <= $test_corner_reach}] }
        scan_* { set ok [expr {$sides eq "south"}] }
        default { set ok 0 }
    }
    incr counted
    if {!$ok} { lappend misplaced "$name ($sides, [format %.1f $reach] um from the corner)" }
}
verdict pin_sides [expr {$counted > 0 && ![llength $misplaced]}] \
    "[llength $misplaced] of $counted signal pins off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq "M7"}] "block supply pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}], M7 planned"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set extra {}
foreach layer [$tech getLayers] {
    if {[$layer getName] in {M8 M9 V7 V8 Pad}} { lappend extra [$layer getName] }
}
verdict stack [expr {![llength $extra]}] "layers above M7 in the technology: [expr {[llength $extra] ? $extra : "none"}]"

set strap_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            # Enclosure patches inside via stacks are not straps.
            if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} continue
            lappend strap_layers [[$wire getTechLayer] getName]
        }
    }
}
set strap_layers [lsort -unique $strap_layers]
verdict grid_layers [expr {[llength $strap_layers] && [lsort [concat $strap_layers]] eq [lsort {M1 M2 M6 M7}]}] \
    "supply wires on [expr {[llength $strap_layers] ? $strap_layers : "no layer"}], rails on M1 and M2 and straps on M6 and M7 planned"

set config [read [open [file join [require_env TARGETS_PLATFORM] config.mk]]]
set layers {}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![regexp -line "^export $key\\s*\\??=\\s*(\\S+)" $config -> value]} { error "check_targets: the platform sets no $key" }
    dict set layers $key $value
}
verdict routing_layers [expr {[dict get $layers MIN_ROUTING_LAYER] eq "M2" && [dict get $layers MAX_ROUTING_LAYER] eq "M7"}] \
    "signals from [dict get $layers MIN_ROUTING_LAYER] to [dict get $layers MAX_ROUTING_LAYER], M2 to M7 planned"

# SCAN CHAINS
# A flop's domain is found by walking its clock net back through buffers, inverters and clock gates to a port.
proc clock_port_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The shift inputs and scan outputs that a net reaches, through any tree of buffers and inverters.
proc shift_targets {net} {
    set found {}
    set waiting [list $net]
    set seen {}
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend waiting [$output getNet] }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
        }
    }
    return $found
}

# Spares taken by an ECO
# A taken spare flop is judged as a scan flop, and a taken gate is free of the spare rules below.
set taken {}
if {[info exists ::env(ECO_SPARES)]} {
    foreach name [regexp -all -inline {\S+} $::env(ECO_SPARES)] { dict set taken $name 1 }
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^SDFH} $master] && (![string match spare_* $name] || [dict exists $taken $name])} { dict set flops $name $inst }
    if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master] && ![regexp $first_stage [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
verdict full_scan [expr {[dict size $flops] > 0 && ![llength $plain]}] \
    "[dict size $flops] scan flops, [llength $plain] other flops off the chains[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

set on_chain {}
for {set chain 0} {$chain < $core_chains + $noc_chains} {incr chain} {
    set want [expr {$chain < $core_chains ? "clk_core" : "clk_noc"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { verdict chain_$chain 0 "no scan_in\[$chain\] port"; continue }
    set net [$bterm getNet]
    set members 0
    set wrong {}
    set ending ""
    set last_flop ""
    for {set step 0} {$step < 100000} {incr step} {
        set targets [shift_targets $net]
        set flop_targets [lsearch -all -inline -index 0 $targets flop]
        set port_targets [lsearch -all -inline -index 0 $targets port]
        if {[llength $port_targets] == 1 && ![llength $flop_targets]} {
            set ending [[lindex $port_targets 0 1] getName]
            break
        }
        if {[llength $flop_targets] != 1 || [llength $port_targets]} {
            set ending "a fork of [llength $flop_targets] shift inputs and [llength $port_targets] ports after $last_flop"
            break
        }
        set inst [lindex $flop_targets 0 1]
        if {[dict exists $on_chain [$inst getName]]} { set ending "a loop at [$inst getName]"; break }
        dict set on_chain [$inst getName] $chain
        incr members
        set domain [clock_port_of [[$inst findITerm CLK] getNet]]
        if {$domain ne $want || [regexp $first_stage [$inst getName]]} { lappend wrong "[$inst getName] ($domain)" }
        set last_flop [$inst getName]
        set net [[$inst findITerm QN] getNet]
    }
    verdict chain_$chain [expr {$ending eq "scan_out\[$chain\]" && $members > 0 && ![llength $wrong]}] \
        "$members $want flops to $ending[expr {[llength $wrong] ? ", foreign: [lrange $wrong 0 4]" : ""}]"
}
set missing 0
dict for {name inst} $flops {
    if {![dict exists $on_chain $name]} { incr missing }
}
set chained_spares {}
dict for {name chain} $on_chain {
    if {[string match spare_* $name] && ![dict exists $flops $name]} { lappend chained_spares $name }
}
verdict chains_cover [expr {$missing == 0 && ![llength $chained_spares]}] \
    "$missing scan flops on no chain[expr {[llength $chained_spares] ? ", [llength $chained_spares] spares not taken on a chain: [lrange $chained_spares 0 4]" : ""}]"

# SPARE CELLS
# Every point of the standard-cell area (the rows, sampled every micron) must have a complete group within the
# reach, measured to the group's farthest cell.
set spare_reach 36.0
set spare_sample 1.0
set spare_kinds {
    SDFHx1 3
    NAND2x1 3 NAND2x2 1
    NOR2x1 2 NOR2x2 1
    AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 AO21x1 2
    INVx1 2 INVx3 1
    BUFx2 4 BUFx4 1
    TIEHIx1 1 TIELOx1 1
}

proc is_tie {inst} { regexp {^TIE(HI|LO)x} [[$inst getMaster] getName] }

set groups {}
set odd {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(\d+)_} $name -> group]} { lappend odd $name; continue }
    dict lappend groups $group $inst
}

set incomplete {}
set not_lvt {}
set taken_groups {}
set touchable {}
set untied {}
set driven {}
set tie_nets 0
dict for {group members} $groups {
    set counts {}
    foreach inst $members {
        set master [[$inst getMaster] getName]
        regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> kind flavour
        dict incr counts $kind
        if {$flavour ne "L"} { lappend not_lvt [$inst getName] }
        if {[dict exists $taken [$inst getName]]} {
            dict incr taken_groups $group
            continue
        }
        set flop [string match SDFH* $kind]
        if {$flop == [$inst isDoNotTouch]} { lappend touchable "[$inst getName] ([expr {$flop ? "flop set" : "not set"}])" }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                set tie ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [is_tie [$other getInst]] && [string match spare_${group}_* [[$other getInst] getName]]} {
                            set tie [$other getInst]
                        }
                    }
                }
                if {$tie eq "" || ![$net isDoNotTouch]} { lappend untied "[$inst getName]/[$mterm getName]" }
            } elseif {$net ne "NULL"} {
                if {[is_tie $inst]} {
                    incr tie_nets
                    foreach other [$net getITerms] {
                        if {![string match spare_${group}_* [[$other getInst] getName]]} { lappend driven "[$inst getName] reaches [[$other getInst] getName]" }
                    }
                    if {[llength [$net getBTerms]]} { lappend driven "[$inst getName] reaches a port" }
                } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                    lappend driven "[$inst getName]/[$mterm getName]"
                }
            }
        }
    }
    set missing {}
    dict for {kind count} $spare_kinds {
        set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$have != $count} { lappend missing "$kind $have of $count" }
    }
    dict for {kind count} $counts {
        if {![dict exists $spare_kinds $kind]} { lappend missing "$kind $count of 0" }
    }
    if {[llength $missing]} { lappend incomplete "group $group: [join $missing {, }]" }
}
set per_group 0
dict for {kind count} $spare_kinds { incr per_group $count }
set spare_count 0
dict for {group members} $groups { incr spare_count [llength $members] }

# Listed names
if {[dict size $taken]} {
    set strangers {}
    set taken_flops 0
    foreach name [dict keys $taken] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend strangers "$name (no such cell)"
        } elseif {![regexp {^spare_\d+_} $name]} {
            lappend strangers "$name (not a spare)"
        } elseif {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            incr taken_flops
        }
    }
    verdict spare_taken [expr {![llength $strangers]}] \
        "[dict size $taken] listed, [llength $strangers] not a placed spare, $taken_flops flops judged as scan flops[expr {[llength $strangers] ? ": [join [lrange $strangers 0 4] {, }]" : ""}]"
}

set taken_note ""
if {[dict size $taken_groups]} {
    set taken_count [tcl::mathop::+ {*}[dict values $taken_groups]]
    set taken_note "; $taken_count taken ([join [lmap {group count} $taken_groups { list $count in group $group }] {, }])"
}
verdict spare_groups [expr {[dict size $groups] > 0 && ![llength $incomplete] && ![llength $odd]}] \
    "[dict size $groups] groups, $spare_count cells, $per_group a group planned$taken_note[expr {[llength $incomplete] ? "; incomplete: [lrange $incomplete 0 4]" : ""}][expr {[llength $odd] ? "; unnamed: [lrange $odd 0 4]" : ""}]"
verdict spare_lvt [expr {$spare_count > 0 && ![llength $not_lvt]}] \
    "[llength $not_lvt] spares not LVT[expr {[llength $not_lvt] ? ": [lrange $not_lvt 0 4]" : ""}]"
verdict spare_dont_touch [expr {$spare_count > 0 && ![llength $touchable]}] \
    "[llength $touchable] spares off the rule (gates and ties dont_touch, flops not)[expr {[llength $touchable] ? ": [lrange $touchable 0 4]" : ""}]"
verdict spare_inputs [expr {$spare_count > 0 && ![llength $untied]}] \
    "[llength $untied] spare inputs not on a dont_touch net of their group's tie cells[expr {[llength $untied] ? ": [lrange $untied 0 4]" : ""}]"
verdict spare_outputs [expr {$spare_count > 0 && ![llength $driven]}] \
    "[llength $driven] spare outputs connected, $tie_nets tie nets within their groups[expr {[llength $driven] ? ": [lrange $driven 0 4]" : ""}]"

# Corners of each complete group's reach: the farthest cell in Manhattan distance from a point is found from the
# extremes of x + y and x - y over the cells' centres.
set extremes {}
set intact {}
dict for {group members} $groups {
    if {[lsearch -glob $incomplete "group $group:*"] >= 0} continue
    lappend intact [expr {![dict exists $taken_groups $group]}]
    set sums {}
    set differences {}
    foreach inst $members {
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        lappend sums [expr {$x + $y}]
        lappend differences [expr {$x - $y}]
    }
    lappend extremes [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set row_spans {}
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    dict lappend row_spans [expr {round(($ry0 - $core_y0) / $row_height)}] [list $rx0 $rx1]
}
set samples 0
set bare 0
set worst 0.0
set worst_at ""
set bare_intact 0
set worst_intact 0.0
set worst_intact_at ""
for {set y [expr {$core_y0 + $spare_sample / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_sample}]} {
    for {set x [expr {$core_x0 + $spare_sample / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_sample}]} {
        set index [expr {int(floor(($y - $core_y0) / $row_height))}]
        if {![dict exists $row_spans $index]} continue
        set inside 0
        foreach span [dict get $row_spans $index] {
            if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set inside 1; break }
        }
        if {!$inside} continue
        incr samples
        set nearest 1e9
        set nearest_intact 1e9
        set sum [expr {$x + $y}]
        set difference [expr {$x - $y}]
        foreach corners $extremes whole $intact {
            lassign $corners sum_min sum_max difference_min difference_max
            set far [expr {max($sum - $sum_min, $sum_max - $sum, $difference - $difference_min, $difference_max - $difference)}]
            if {$far < $nearest} { set nearest $far }
            if {$whole && $far < $nearest_intact} { set nearest_intact $far }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at [format "(%.1f, %.1f)" $x $y]
        }
        if {$nearest > $spare_reach} { incr bare }
        if {$nearest_intact > $worst_intact} {
            set worst_intact $nearest_intact
            set worst_intact_at [format "(%.1f, %.1f)" $x $y]
        }
        if {$nearest_intact > $spare_reach} { incr bare_intact }
    }
}
verdict spare_reach [expr {$samples > 0 && [llength $extremes] > 0 && $bare == 0}] \
    [format "%d of %d sample points beyond %.0f um of a complete group; farthest %.1f um at %s" \
        $bare $samples $spare_reach $worst $worst_at]
if {[dict size $taken_groups]} {
    puts [format "INFO  spare_reach: groups %s counted incomplete for their taken spares, %d of %d sample points beyond %.0f um; farthest %.1f um at %s" \
        [join [dict keys $taken_groups] {, }] $bare_intact $samples $spare_reach $worst_intact $worst_intact_at]
}

if {$failures} {
    puts "TARGETS FAIL: $failures failed"
    exit 1
}
puts "TARGETS PASS"
