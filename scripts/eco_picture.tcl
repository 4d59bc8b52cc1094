source [file join [file dirname [info script]] picture_png.tcl]
file delete $::env(ECO_PICTURE_PNG)
read_db $::env(ECO_PICTURE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set channel [open $::env(ECO_PICTURE_NETS)]
set nets [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set spares [regexp -all -inline {\S+} $::env(ECO_PICTURE_SPARES)]
set ::eco_picture_title [expr {[info exists ::env(ECO_PICTURE_TITLE)] ? $::env(ECO_PICTURE_TITLE) : "ECO 2"}]
foreach name [concat $nets $spares] {
    if {[$block findNet $name] eq "NULL" && [$block findInst $name] eq "NULL"} { error "eco_picture: $name is in the block neither as a net nor as a cell" }
}

# PICTURE
# The changed nets are highlighted with their wiring, and each taken spare gets a mark, since a cell is too small to
# show at this scale.
proc draw_picture {} {
    global block micron nets spares
    set die [$block getDieArea]
    set die_right [expr {double([$die xMax]) / $micron}]
    set die_top [expr {double([$die yMax]) / $micron}]
    set margin [expr {$die_right + 2}]

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Labels" visible true
    foreach name $nets {
        gui::highlight_net $name 0
    }
    foreach name $spares {
        set box [[$block findInst $name] getBBox]
        gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] "\u2588" center #ff8000 9
    }
    gui::add_label $margin 64 $::eco_picture_title "left center" white 11
    gui::add_label $margin 57.5 "\u2588\u2588" "left center" #00c000 11
    gui::add_label [expr {$margin + 7}] 57.5 "changed nets" "left center" white 11
    gui::add_label $margin 51 "\u2588\u2588" "left center" #ff8000 11
    gui::add_label [expr {$margin + 7}] 51 "spares taken" "left center" white 11
    save_picture [list -1 -1 [expr {$die_right + 70}] [expr {$die_top + 1}]] $::env(ECO_PICTURE_PNG)
}
gui::show draw_picture false

if {![file exists $::env(ECO_PICTURE_PNG)]} { error "$::env(ECO_PICTURE_PNG) was not written" }
