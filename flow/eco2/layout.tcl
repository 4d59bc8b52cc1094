source [file join [file dirname [info script]] patch.tcl]

read_db $::env(ECO2_DB_IN)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# NETLIST PATCH
set changed [eco2_apply_patch $block $::env(ECO2_PATCH)]

# A net whose pins all left it is removed with its wiring.
set routed {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    utl::info FLW 970 "ECO 2: $name has no pin left and is removed."
    odb::dbNet_destroy $net
    continue
  }
  lappend routed $name
}

if {[llength [$block getInsts]] != $cells_before} { error "eco2: the patch changed the cell count" }
set channel [open $::env(ECO2_NETS) w]
puts $channel [join $routed \n]
close $channel
utl::info FLW 971 "ECO 2 patch: [llength $routed] nets changed, no cell added, removed or moved."
write_db $::env(ECO2_DB_OUT)
