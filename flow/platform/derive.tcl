lassign $argv stock out
if {$stock eq "" || $out eq ""} {
    puts stderr "usage: tclsh derive.tcl STOCK_PLATFORM_DIR OUT_DIR"
    exit 2
}
set stock [file normalize $stock]
set out [file normalize $out]

set removed_layers {V7 M8 V8 M9 V9 Pad}
set removed_metals {8 9 10}   ;# extraction rules count M8, M9 and Pad as 8 to 10

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        puts stderr "derive: [uplevel 1 [list subst $message]]"
        exit 1
    }
}

proc link_entry {from to} {
    file link -symbolic $to $from
}

# TECHNOLOGY LEF
# Layers, vias and via rules are dropped whole when they name a removed layer.
proc filter_lef {text removed} {
    set kept {}
    set block {}
    set name ""
    foreach line [split $text \n] {
        if {$name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind block_name]} {
            set name $block_name
            set block [list $line]
            set drop [expr {$kind eq "LAYER" && $block_name in $removed}]
            continue
        }
        if {$name ne ""} {
            lappend block $line
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed} { set drop 1 }
            if {[regexp {^END\s+(\S+)} $line]} {
                if {!$drop} { lappend kept {*}$block }
                set name ""
            }
            continue
        }
        lappend kept $line
    }
    require {$name eq ""} "unterminated block $name in the technology LEF"
    return [join $kept \n]
}

# ROUTER, RC AND TRACK SCRIPTS
proc filter_lines {text removed} {
    set kept {}
    foreach line [split $text \n] {
        set hit 0
        foreach layer $removed {
            if {[regexp "(^|\[^A-Za-z0-9_\])$layer\(\[^A-Za-z0-9_\]|\$)" $line]} { set hit 1 }
        }
        if {!$hit} { lappend kept $line }
    }
    return [join $kept \n]
}

# EXTRACTION RULES
# A section runs from its 'Metal N ...' header to the next blank line; it goes when any layer number it names is removed.
proc filter_rules {text removed_metals} {
    set kept {}
    set dropping 0
    set count_seen 0
    foreach line [split $text \n] {
        if {[regexp {^LayerCount\s+(\d+)} $line -> count]} {
            set line "LayerCount [expr {$count - [llength $removed_metals]}]"
            set count_seen 1
        }
        if {[regexp {^Metal\s} $line]} {
            set dropping 0
            foreach number [regexp -all -inline {\d+} $line] {
                if {$number in $removed_metals} { set dropping 1 }
            }
        }
        if {$line eq "" || [regexp {^END DensityModel} $line]} {
            if {$dropping && $line eq ""} { set dropping 0; continue }
            set dropping 0
        }
        if {!$dropping} { lappend kept $line }
    }
    require {$count_seen} "no LayerCount in the extraction rules"
    return [join $kept \n]
}

file delete -force $out
file mkdir $out

set derived {lef openRoad config.mk fastroute.tcl setRC.tcl rcx_patterns.rules}
foreach entry [glob -directory $stock -tails *] {
    if {$entry ni $derived} { link_entry [file join $stock $entry] [file join $out $entry] }
}

set tech_name asap7_tech_1x_201209.lef
file mkdir $out/lef
foreach entry [glob -directory $stock/lef -tails *] {
    if {$entry ne $tech_name} { link_entry [file join $stock lef $entry] [file join $out lef $entry] }
}
set tech [filter_lef [slurp $stock/lef/$tech_name] $removed_layers]
foreach layer $removed_layers {
    require {![regexp "LAYER\\s+$layer\\s" $tech]} "layer $layer is still in the technology LEF"
}
spill $out/lef/$tech_name $tech

spill $out/fastroute.tcl [filter_lines [slurp $stock/fastroute.tcl] $removed_layers]

# WIRE PARASITICS
# Fitted by flow/platform/fit_rc.py to sign-off's SS extraction of release 1.3, on the lengths that the estimates
# see: M2 to M7 on the global route of the ECO database, signal and clock on Steiner lengths at placement. Fitted
# on the routed wires instead, M2 to M7 made estimates after global routing less accurate (runs record, Wire
# parasitics). M1 and the vias keep the stock values.
set rc [filter_lines [slurp $stock/setRC.tcl] $removed_layers]
foreach {target resistance capacitance} {
    {-layer M2} 4.4959E-02 1.8003E-01
    {-layer M3} 3.9387E-02 1.3835E-01
    {-layer M4} 2.3476E-02 2.2967E-01
    {-layer M5} 1.9404E-02 1.5740E-01
    {-layer M6} 1.3931E-02 1.8580E-01
    {-layer M7} 1.3382E-02 1.7085E-01
    {-signal} 3.8113E-02 1.9337E-01
    {-clock} 4.4571E-02 1.6459E-01
} {
    set pattern "^(set_\\w+_rc $target) -resistance \\S+ -capacitance \\S+\[ \\t\]*\$"
    require {[regsub -line $pattern $rc "\\1 -resistance $resistance -capacitance $capacitance" rc] == 1} \
        "the stock setRC.tcl sets no $target resistance and capacitance"
}
regsub -line {^# correlation result .*\n} $rc {} rc
spill $out/setRC.tcl "# Generated by flow/platform/derive.tcl from $stock/setRC.tcl\n# M2 to M7, signal and clock fitted by flow/platform/fit_rc.py to release 1.3; M1 and vias stock\n$rc"

spill $out/rcx_patterns.rules [filter_rules [slurp $stock/rcx_patterns.rules] $removed_metals]

file mkdir $out/openRoad $out/openRoad/pdn
foreach entry [glob -directory $stock/openRoad -tails *] {
    if {$entry ni {make_tracks.tcl pdn}} { link_entry [file join $stock openRoad $entry] [file join $out openRoad $entry] }
}
spill $out/openRoad/make_tracks.tcl [filter_lines [slurp $stock/openRoad/make_tracks.tcl] $removed_layers]

# DEFAULT POWER GRID
# Rails on M1 and M2, straps on M6 and M7 only, with the block's pins on M7. Rails reach M7 by stacked vias, and the
# M6 straps form a grid of their own, since pdngen drops rail stacks beside an M6 strap of the same grid.
spill $out/openRoad/pdn/grid_strategy-M1-M2-M6-M7.tcl [string trimleft {
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {4.456} -pitch {10.0} -offset {1.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M7}
define_pdn_grid -name {mesh} -voltage_domains {CORE}
add_pdn_stripe -grid {mesh} -layer {M6} -width {0.288} -spacing {1.602} -pitch {3.78} -offset {0.126}
add_pdn_connect -grid {mesh} -layers {M6 M7} -cut_pitch {0.078 0.078}
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {macros} -layers {M4 M7} -cut_pitch {0.078 0.078}
} \n]

# MAKE SETTINGS
set config [slurp $stock/config.mk]
set stock_pdn {grid_strategy-M1-M2-M5-M6.tcl}
require {[string first $stock_pdn $config] >= 0} "the stock config.mk names no $stock_pdn"
set config [string map [list $stock_pdn grid_strategy-M1-M2-M6-M7.tcl] $config]
require {[regsub -line {^export MAX_ROUTING_LAYER\s*\?=.*$} $config {export MAX_ROUTING_LAYER   = M7} config] == 1} \
    "the stock config.mk sets no MAX_ROUTING_LAYER"
set config [filter_lines $config $removed_layers]
spill $out/config.mk "# Generated by flow/platform/derive.tcl from $stock/config.mk\n$config"

puts "derive: $out"
