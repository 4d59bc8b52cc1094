set platform build/platform/asap7_m7
set removed {V7 M8 V8 M9 V9 Pad}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} { read_lef $platform/lef/$macro.lef }

set tech [[ord::get_db] getTech]
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getName] in $removed} { error "platform: layer [$layer getName] remains" }
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} { error "platform: routing layers are $routing" }
foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] in $removed} { error "platform: via [$via getName] uses a removed layer" }
    }
}
foreach rule [$tech getViaGenerateRules] {
    for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
        if {[[[$rule getViaLayerRule $i] getLayer] getName] in $removed} {
            error "platform: via rule [$rule getName] uses a removed layer"
        }
    }
}

foreach script {setRC.tcl fastroute.tcl openRoad/make_tracks.tcl config.mk} {
    set channel [open $platform/$script]
    set text [read $channel]
    close $channel
    foreach layer $removed {
        if {[regexp "\\m$layer\\M" $text]} { error "platform: $script still names $layer" }
    }
}

set channel [open $platform/rcx_patterns.rules]
set rules [read $channel]
close $channel
if {![regexp -line {^LayerCount 7$} $rules]} { error "platform: extraction rules do not count 7 layers" }
if {[regexp -line {^Metal (8|9|10) } $rules]} { error "platform: extraction rules keep a removed layer" }

puts "platform: [llength [$tech getLayers]] layers, routing $routing, [llength [$tech getVias]] vias, [llength [$tech getViaGenerateRules]] via rules"
