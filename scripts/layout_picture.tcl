file delete $::env(LAYOUT_PNG) $::env(CONGESTION_PNG)
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# UNITS BY NAME
# Registers and macros keep their RTL path in the flat netlist, with escaped brackets. The first match wins.
set unit_patterns {
    spare     {^spare_}
    hash      {^u_probe_engine\.u_dispatch\.u_hash\.}
    head      {^u_probe_engine\.u_(head_table|loader)\.}
    evaluator {^u_probe_engine\.u_context_array\.g_context\[[0-9]+\]\.u_context\.(state|result|last|held_valid|first_sent|emit_[a-z]+)_q}
    context   {^u_probe_engine\.u_context_array\.g_context\[[0-9]+\]\.u_context\.}
    crossbar  {^u_probe_engine\.(u_context_array\.g_bank_arbiter\[[0-9]+\]\.u_bank_arbiter|u_bank_[0-3])\.}
    reorder   {^u_(reorder_core|reorder_noc|row_store)\.}
    egress    {^u_egress\.}
    other     {^u_}
}

set queue {}
set macros {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ni {CORE BLOCK}} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit pattern} $unit_patterns {
        if {[regexp $pattern $name]} {
            set unit_of($inst) $unit
            set fixed($inst) 1
            lappend queue $inst
            break
        }
    }
    if {$type eq "BLOCK"} {
        lappend macros $inst
    }
}

# LOGIC BY THE REGISTER IT FEEDS
# Most logic cells lost their names in synthesis. Each one takes the unit of the nearest named cell in its fan-out,
# searched breadth first from all named cells at once. Clock, scan and supply pins are not followed.
# The write data of the entry banks comes from the loader, so it is followed as head-table logic.
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] in {CLK SE SI}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        if {[info exists unit_of($source)]} {
            continue
        }
        set unit_of($source) $unit_of($inst)
        if {$unit_of($inst) eq "crossbar" && [string match wd_in* [$mterm getName]]} {
            set unit_of($source) head
        }
        lappend queue $source
    }
}

# Cells in the fan-out of start that pass test are moved to unit, and so on through them.
proc relabel_fanout {start unit test} {
    upvar unit_of unit_of fixed fixed
    set queue $start
    for {set index 0} {$index < [llength $queue]} {incr index} {
        foreach iterm [[lindex $queue $index] getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach sink [$net getITerms] {
                set inst [$sink getInst]
                if {![info exists fixed($inst)] && [expr $test]} {
                    set unit_of($inst) $unit
                    set fixed($inst) 1
                    lappend queue $inst
                }
            }
        }
    }
}

# HASH SUM
# The sum of the partial parities feeds the head-table address pins, and would otherwise count as head-table logic.
set hash_registers {}
foreach inst [array names fixed] {
    if {$unit_of($inst) eq "hash"} {
        lappend hash_registers $inst
    }
}
relabel_fanout $hash_registers hash {[info exists unit_of($inst)] && $unit_of($inst) eq "head"}

# READ DATA BUFFERS
# Buffers on a macro's read data belong to the macro's unit, not to the registers that they reach.
foreach macro $macros {
    relabel_fanout [list $macro] $unit_of($macro) {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]}
}

# CELL COUNTS
# A unit without cells means that the RTL names have changed, and the picture would be wrong.
set legend {
    hash      4 "hash"
    head      0 "head table, loader"
    context   2 "contexts"
    crossbar  3 "crossbar"
    evaluator 1 "evaluator"
    reorder   7 "reorder buffer"
    egress    5 "egress"
    other     - "others"
    spare     * "spare groups"
}
foreach {unit group title} $legend {
    set members($unit) {}
    set area($unit) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set unit other
    if {[info exists unit_of($inst)]} {
        set unit $unit_of($inst)
    }
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed"
    }
    lappend members($unit) $inst
    set area($unit) [expr {$area($unit) + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
foreach {unit group title} $legend {
    puts [format "%-20s %7d cells %9.1f um2" $title [llength $members($unit)] $area($unit)]
    if {[llength $members($unit)] == 0} {
        error "no cells found for unit $title"
    }
}

# MACRO LABELS
# The row-store halves are too narrow for a label, so theirs stand beside the die.
set macro_lines {
    u_probe_engine.u_head_table.u_ram {head table}
    u_probe_engine.u_bank_0.u_ram     {{bank 0}}
    u_probe_engine.u_bank_1.u_ram     {{bank 1}}
    u_probe_engine.u_bank_2.u_ram     {{bank 2}}
    u_probe_engine.u_bank_3.u_ram     {{bank 3}}
}
set macro_beside {
    u_row_store.u_ram_lo {row store lo}
    u_row_store.u_ram_hi {row store hi}
}
if {[llength $macros] != 7} {
    error "found [llength $macros] macros instead of 7"
}

source [file join [file dirname [info script]] picture_png.tcl]

# PICTURES
# GUI commands work only under gui::show, so the drawing is a proc for it to run.
proc draw_pictures {} {
    global block micron members legend macros macro_lines macro_beside
    set die [$block getDieArea]
    set die_right [expr {double([$die xMax]) / $micron}]
    set die_top [expr {double([$die yMax]) / $micron}]
    set area [list -1 -1 [expr {$die_right + 70}] [expr {$die_top + 1}]]
    set margin [expr {$die_right + 2}]

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Labels" visible true

    foreach macro $macros {
        set box [$macro getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        set name [$macro getName]
        if {[dict exists $macro_beside $name]} {
            gui::add_label $margin $y [dict get $macro_beside $name] "left center" white 11
            continue
        }
        set lines [dict get $macro_lines $name]
        set y [expr {$y + 2.5 * ([llength $lines] - 1)}]
        foreach line $lines {
            gui::add_label $x $y $line center white 11
            set y [expr {$y - 5}]
        }
    }

    # LAYOUT
    # Highlight groups 0 to 7 draw in fixed colours, which the swatches repeat.
    gui::set_display_controls "Instances/StdCells/*" visible true
    set colours {#00c000 #c0c000 #00c0c0 #c000c0 #c00000 #006000 #600060 #0000c0}
    set y 64
    set labels [list [gui::add_label $margin $y "Cells by unit" "left center" white 11]]
    foreach {unit group title} $legend {
        set y [expr {$y - 6.5}]
        if {$group eq "-"} {
            set colour #a0a0a0
        } elseif {$group eq "*"} {
            # A spare group is a few microns across, too small for a highlight colour to show, so each gets a mark
            # at its centre.
            set colour #ff8000
            set centres [dict create]
            foreach inst $members($unit) {
                regexp {^spare_([0-9]+)_} [$inst getName] -> index
                dict lappend centres $index [$inst getLocation]
            }
            dict for {index places} $centres {
                set mark_x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]) / $micron}]
                set mark_y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]) / $micron}]
                lappend labels [gui::add_label $mark_x $mark_y "\u2588" center $colour 9]
            }
        } else {
            set colour [lindex $colours $group]
            foreach inst $members($unit) {
                gui::highlight_inst [$inst getName] $group
            }
        }
        lappend labels [gui::add_label $margin $y "\u2588\u2588" "left center" $colour 11]
        lappend labels [gui::add_label [expr {$margin + 7}] $y $title "left center" white 11]
    }
    save_picture $area $::env(LAYOUT_PNG)

    # PIN DENSITY
    # The global router's congestion map counts the grid straps and the macro obstructions as use, and puts most of
    # the core above 80%. Signal pins per bin show better where the router meets dense rows.
    gui::clear_highlights -1
    foreach label $labels {
        gui::delete_label $label
    }
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Pin Density" visible true
    gui::set_heatmap Pin GridX 5
    gui::set_heatmap Pin GridY 5
    gui::set_heatmap Pin ShowLegend 1
    gui::add_label $margin 30 "Signal pins" "left center" white 11
    gui::add_label $margin 24 "per 5 x 5 um bin" "left center" white 11
    save_picture $area $::env(CONGESTION_PNG)
}
gui::show draw_pictures false

foreach png [list $::env(LAYOUT_PNG) $::env(CONGESTION_PNG)] {
    if {![file exists $png]} {
        error "$png was not written"
    }
}
