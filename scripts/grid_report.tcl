foreach name {GRID_DB GRID_SOURCES GRID_LIMITS GRID_PLATFORM GRID_SDC GRID_WORK GRID_KIT_RC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "grid_report: $name is not set" }
    if {![file exists $::env($name)]} { error "grid_report: $name ($::env($name)) does not exist" }
}
set work $::env(GRID_WORK)
set platform $::env(GRID_PLATFORM)

set failures 0
proc verdict {name ok detail} {
    puts [format "%-5s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc read_lines {path} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# LIMITS
set corner ""
set limit_pct ""
set macro_mw {}
foreach line [read_lines $::env(GRID_LIMITS)] {
    regexp {^\s*corner\s*=\s*"(\w+)"} $line -> corner
    regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit_pct
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master value]} { dict set macro_mw $master $value }
}
if {$corner eq "" || $limit_pct eq "" || [dict size $macro_mw] == 0} {
    error "grid_report: corner, ir_drop_pct or macro_mw missing from $::env(GRID_LIMITS)"
}
set supply ""
foreach line [read_lines $platform/config.mk] {
    if {$corner eq "SS"} { regexp {^export WC_VOLTAGE\s*=\s*([0-9.]+)} $line -> supply }
}
if {$supply eq ""} { error "grid_report: no supply voltage for corner $corner in $platform/config.mk" }

# DESIGN AND LIBERTY
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# SUPPLY PINS
# PSM draws a cell's current only through a supply pin that is on the net: a cell whose VDD or VSS pin is on no net
# drops out of the analysis without a word. Before the ECO stage's global_connect, 2,217 cells that repair had added
# were so (the release 1.4 run of cf8c2fe, at global routing), and the report read 12.8 mV at a corner where the
# connected layout reads 24.3 mV. Every supply pin must therefore be on its own net.
set unconnected 0
set unconnected_names {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
            if {[llength $unconnected_names] < 5} { lappend unconnected_names [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
}
verdict supply_pins [expr {$unconnected == 0}] \
    "$unconnected supply pins off VDD and VSS[expr {$unconnected ? " (first: [join $unconnected_names {, }])" : ""}]"

set flavors {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavor]} {
        dict set flavors [dict get {L LVT R RVT SL SLVT SRAM SRAM} $flavor] 1
    }
}
foreach flavor [dict keys $flavors] {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_*.lib*] { read_liberty $lib }
}
# A macro without an entry in the limits file draws its Liberty power alone.
foreach master [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]] {
    if {![dict exists $macro_mw $master]} { dict set macro_mw $master 0.0 }
    read_liberty $platform/lib/NLDM/$master.lib
}
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
set unmodelled {}
dict for {name master} $masters {
    set drives 0
    foreach mterm [$master getMTerms] { if {[$mterm getIoType] eq "OUTPUT"} { set drives 1 } }
    if {$drives && [llength [get_lib_cells -quiet */$name]] == 0} { lappend unmodelled $name }
}
if {[llength $unmodelled] > 0} { error "grid_report: no Liberty cell for [join $unmodelled {, }]" }

read_sdc $::env(GRID_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# INSTANCE POWER
# OpenSTA propagates this activity from the inputs and registers; it stands in until a workload's activity is read.
set activity [expr {[info exists ::env(GRID_ACTIVITY)] ? $::env(GRID_ACTIVITY) : 0.2}]
set_power_activity -input -activity $activity

# The limits file gives each macro's power on top of what its Liberty view gives at the workload, as sign-off reads
# it, and PSM adds set_pdnsim_inst_power to the Liberty power in the same way.
set scene [sta::cmd_scene]
set logic_w 0.0
foreach inst [get_cells *] {
    set logic_w [expr {$logic_w + [lindex [sta::instance_power $inst $scene] 3]}]
}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set sta_w [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
    dict set macro_liberty_w [$inst getName] $sta_w
    dict lappend master_liberty_w $master $sta_w
    set logic_w [expr {$logic_w - $sta_w}]
}
puts [format "power: logic %.1f mW at input activity %s, %s corner at %s V" [expr {$logic_w * 1e3}] $activity $corner $supply]
dict for {master powers} $master_liberty_w {
    puts [format "power: %d x %s at Liberty %s mW, %s mW added each" [llength $powers] $master \
        [join [lmap power $powers { format %.2f [expr {$power * 1e3}] }] ", "] [dict get $macro_mw $master]]
}

proc set_macro_power {mode} {
    foreach inst $::macros {
        if {[dict get $::macro_mw [[$inst getMaster] getName]] == 0.0} continue
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::macro_mw [[$inst getMaster] getName]] * 1e-3}]
    }
}

# M7 STRAPS
proc m7_straps {net_name} {
    set straps {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getWireShapeType] ne "STRIPE"} continue
            lappend straps [lmap edge [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] { expr {$edge / $::dbu} }]
        }
    }
    if {[llength $straps] == 0} { error "grid_report: $net_name has no M7 straps" }
    return $straps
}

# FEED POINTS
# PSM takes every M7 node of the net within a 1 um square round each point, or the nearest one.
set point_size 1.0
set bumps {VDD {} VSS {}}
set net_name ""
set line_number 0
foreach line [read_lines $::env(GRID_SOURCES)] {
    incr line_number
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\[power\]\s*$} $line] || [regexp {^\]\s*$} $line]} continue
    if {[regexp {^sources\.(VDD|VSS)\s*=\s*\[\s*$} $line -> net_name]} continue
    if {$net_name ne "" && [regexp {^\s*\["M7",\s*([0-9.]+),\s*([0-9.]+)\],?\s*$} $line -> x y]} {
        dict lappend bumps $net_name [list $x $y]
        continue
    }
    error "grid_report: $::env(GRID_SOURCES) line $line_number not understood: $line"
}

set core_south [expr {[$core yMin] / $dbu}]
set core_north [expr {[$core yMax] / $dbu}]
foreach net_name {VDD VSS} {
    set straps [m7_straps $net_name]
    set points {}
    foreach strap $straps {
        lassign $strap x_low x_high y_low y_high
        set x [expr {($x_low + $x_high) / 2}]
        foreach y [list $core_south $core_north] { lappend points [list $x [expr {min(max($y, $y_low), $y_high)}]] }
    }
    dict set feeds $net_name edge $points

    # Sign-off wants each point on the net's own wires, so a point off every strap of this database fails.
    set astray 0
    foreach point [dict get $bumps $net_name] {
        lassign $point x y
        set on_strap 0
        foreach strap $straps {
            lassign $strap x_low x_high y_low y_high
            if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { set on_strap 1; break }
        }
        if {!$on_strap} { incr astray }
    }
    set count [llength [dict get $bumps $net_name]]
    verdict feed_points/$net_name [expr {$count > 0 && $astray == 0}] \
        "$count bump points, [expr {$count - $astray}] on M7 straps of $net_name"
    dict set feeds $net_name bump [dict get $bumps $net_name]
}

# LAYER RESISTANCE OF THE GRID
# PSM takes each layer's resistance from set_layer_rc. The platform's RC settings carry, on M2 to M7, per-micron
# figures fitted to the extracted values of routed signal nets, for the flow's estimates; on M6 and M7 they are 17%
# and 7% above the kit's. The straps are the layers' own sheet, which sign-off reads at the kit's values (0.40 ohm
# per square on M7). So the layers get back the kit's resistance for the solve, each keeping the platform's
# capacitance, with which the power above was estimated. With the fitted figures, release 1.2's layout read VDD 19.5
# and VSS 19.2 mV, against 17.5 and 17.9 mV with the kit's (runs record Power grid, section Layer resistance).
proc layer_rc {path} {
    set figures {}
    foreach line [read_lines $path] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(M[0-9]+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
            dict set figures $layer [list $r $c]
        }
    }
    return $figures
}
set kit_rc [layer_rc $::env(GRID_KIT_RC)]
set platform_rc [layer_rc $platform/setRC.tcl]
if {[dict size $kit_rc] == 0 || [dict size $platform_rc] == 0} {
    error "grid_report: no layer RC in $::env(GRID_KIT_RC) or $platform/setRC.tcl"
}
set restored {}
dict for {layer figures} $platform_rc {
    if {![dict exists $kit_rc $layer]} { error "grid_report: $::env(GRID_KIT_RC) gives no RC for $layer" }
    set kit_r [lindex [dict get $kit_rc $layer] 0]
    set_layer_rc -layer $layer -resistance $kit_r -capacitance [lindex $figures 1]
    lappend restored "$layer [format %.4g [expr {$kit_r * 1e3}]]"
}
puts "grid resistance: the kit's, in ohm/um: [join $restored {, }]"

# IR DROP
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

proc analyze {net_name feed macro_mode} {
    set rail_voltage [expr {$net_name eq "VDD" ? $::supply : 0.0}]
    set vsrc [file join $::work $net_name.$feed.vsrc]
    set channel [open $vsrc w]
    foreach point [dict get $::feeds $net_name $feed] {
        puts $channel [format "%.3f,%.3f,%.3f,%s" {*}$point $::point_size $rail_voltage]
    }
    close $channel

    set_macro_power $macro_mode
    set voltages [file join $::work $net_name.$feed.$macro_mode.csv]
    file delete $voltages
    analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltages -error_file [file join $::work $net_name.$feed.rpt]

    set worst ""
    set drops {}
    set lines [lrange [read_lines $voltages] 1 end]
    foreach line $lines {
        if {$line eq ""} continue
        set fields [split $line ","]
        if {[llength $fields] < 6} { error "grid_report: $voltages: unreadable line $line" }
        set voltage [lindex $fields end]
        set drop [expr {$net_name eq "VDD" ? $::supply - $voltage : $voltage}]
        lappend drops [list [lindex $fields end-2] [lindex $fields end-1] $drop]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop [join [lrange $fields 0 end-5] ","] [lindex $fields end-2] [lindex $fields end-1]]
        }
    }
    if {$worst eq ""} { error "grid_report: $voltages holds no node voltages" }
    return [list $worst $drops]
}

proc describe {worst} {
    lassign $worst drop inst x y
    format "%.1f mV (%.2f%% of %s V), worst at %s (%.1f, %.1f)" \
        [expr {$drop * 1e3}] [expr {100 * $drop / $::supply}] $::supply $inst $x $y
}

# The worst drop in each 25 um tile of the core, north row first.
proc drop_map {drops} {
    set tile 25.0
    set x0 [expr {[$::core xMin] / $::dbu}]
    set y0 [expr {[$::core yMin] / $::dbu}]
    set columns [expr {int(ceil(([$::core xMax] / $::dbu - $x0) / $tile))}]
    set rows [expr {int(ceil(([$::core yMax] / $::dbu - $y0) / $tile))}]
    set worst [dict create]
    foreach entry $drops {
        lassign $entry x y drop
        set column [expr {min(max(int(($x - $x0) / $tile), 0), $columns - 1)}]
        set row [expr {min(max(int(($y - $y0) / $tile), 0), $rows - 1)}]
        if {![dict exists $worst $row,$column] || $drop > [dict get $worst $row,$column]} { dict set worst $row,$column $drop }
    }
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set text [format "    y %5.0f" [expr {$y0 + $row * $tile}]]
        for {set column 0} {$column < $columns} {incr column} {
            if {[dict exists $worst $row,$column]} {
                append text [format "%7.1f" [expr {[dict get $worst $row,$column] * 1e3}]]
            } else {
                append text "      -"
            }
        }
        puts $text
    }
    set text "    mV at x"
    for {set column 0} {$column < $columns} {incr column} { append text [format "%7.0f" [expr {$x0 + $column * $tile}]] }
    puts $text
}

set limit_v [expr {$limit_pct / 100.0 * $supply}]
foreach net_name {VDD VSS} {
    foreach {feed macro_mode} {bump added edge added} {
        set check [dict get {bump,added ir_drop edge,added ir_drop_edge} $feed,$macro_mode]
        if {[catch {analyze $net_name $feed $macro_mode} result]} {
            verdict $check/$net_name 0 "PSM could not run: $result"
            continue
        }
        lassign $result worst drops
        switch $feed,$macro_mode {
            bump,added {
                verdict ir_drop/$net_name [expr {[lindex $worst 0] <= $limit_v}] \
                    "[describe $worst], bump feed, limit [format %.1f [expr {$limit_v * 1e3}]] mV"
                drop_map $drops
            }
            edge,added { puts "INFO  $check/$net_name: [describe $worst], fed at the core's north and south edges" }
        }
    }
}

# ROUTING TRACKS
# A track is blocked where a minimum-width wire on it would overlap a supply wire or come closer than the spacing
# table allows. End-of-line and corner rules are left out.
proc track_share {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        set tracks [$grid getGridY]
        lassign [list [$::core yMin] [$::core yMax] [$::core xMin] [$::core xMax]] across_low across_high along_low along_high
    } else {
        set tracks [$grid getGridX]
        lassign [list [$::core xMin] [$::core xMax] [$::core yMin] [$::core yMax]] across_low across_high along_low along_high
    }
    set tracks [lsort -integer [lmap track $tracks { expr {$track >= $across_low && $track <= $across_high ? $track : [continue]} }]]
    set track_count [llength $tracks]
    if {$track_count == 0} { error "grid_report: no $layer_name tracks in the core" }
    set half_width [expr {[$layer getWidth] / 2}]
    set along_length [expr {$along_high - $along_low}]

    set strap_area 0.0
    array set covered {}
    array set strapped {}
    foreach net_name {VDD VSS} {
        foreach swire [[$::block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$horizontal} {
                    lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high start end
                } else {
                    lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high start end
                }
                set start [expr {max($start, $along_low)}]
                set end [expr {min($end, $along_high)}]
                if {$end <= $start || $high < $across_low || $low > $across_high} continue
                set stripe [expr {[$box getWireShapeType] eq "STRIPE"}]
                if {$stripe} {
                    set strap_area [expr {$strap_area + double($end - $start) * (min($high, $across_high) - max($low, $across_low))}]
                }
                set reach [expr {[$layer getSpacing [expr {$high - $low}] [expr {$end - $start}]] + $half_width}]
                set first [expr {[lsearch -sorted -integer -bisect $tracks [expr {$low - $reach}]] + 1}]
                for {set index $first} {$index < $track_count && [lindex $tracks $index] < $high + $reach} {incr index} {
                    if {[lindex $tracks $index] <= $low - $reach} continue
                    lappend covered($index) [list $start $end]
                    if {$stripe} { set strapped($index) 1 }
                }
            }
        }
    }

    set blocked_length 0.0
    foreach index [array names covered] {
        set reach_end -1
        foreach span [lsort -integer -index 0 $covered($index)] {
            lassign $span start end
            if {$start > $reach_end} {
                set blocked_length [expr {$blocked_length + $end - $start}]
                set reach_end $end
            } elseif {$end > $reach_end} {
                set blocked_length [expr {$blocked_length + $end - $reach_end}]
                set reach_end $end
            }
        }
    }
    set core_area [expr {double($along_length) * ($across_high - $across_low)}]
    puts [format "INFO  tracks/%s: straps block %d of %d tracks in the core (%.1f%%), all supply wires %d (%.1f%%)\
        and %.1f%% of the track length, straps cover %.1f%% of the core's area" $layer_name [array size strapped] \
        $track_count [expr {100.0 * [array size strapped] / $track_count}] [array size covered] \
        [expr {100.0 * [array size covered] / $track_count}] \
        [expr {100.0 * $blocked_length / ($along_length * double($track_count))}] [expr {100.0 * $strap_area / $core_area}]]
}

foreach layer_name {M6 M7} { track_share $layer_name }

if {$failures > 0} {
    puts "grid report: $failures failed"
    exit 1
}
puts "grid report: all passed"
