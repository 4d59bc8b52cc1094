# Writes a copy of a placed database with five planted faults, so that the target check is seen to fail:
# bank 1 turned to face east, s_axis_tvalid moved to the south edge, one scan flop cut out of its chain, a row
# laid into the halo under the head table, and the spare group nearest the core's south-west corner removed.
# Usage: openroad -no_init -no_splash -exit scripts/plant_floorplan_faults.tcl with FAULT_DB_IN and FAULT_DB_OUT.

read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]

# TURNED BANK
set turned 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bank_1\W} [$inst getName]]} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setLocation {*}$location
        incr turned
    }
}
if {$turned != 1} { error "plant_floorplan_faults: bank 1 not found" }

# PIN ON THE WRONG EDGE
set bterm [$block findBTerm s_axis_tvalid]
if {$bterm eq "NULL"} { error "plant_floorplan_faults: no s_axis_tvalid" }
set layer [[ord::get_db_tech] findLayer M5]
foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
set pin [odb::dbBPin_create $bterm]
set dbu [$block getDbUnitsPerMicron]
odb::dbBox_create $pin $layer [expr {100 * $dbu}] 0 [expr {100 * $dbu + 96}] [expr {$dbu}]
$pin setPlacementStatus PLACED

# FLOP OFF ITS CHAIN
set cut 0
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect [[$inst findITerm QN] getNet]
    set cut 1
    break
}
if {!$cut} { error "plant_floorplan_faults: no scan flop" }

# ROW IN A HALO
set head ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { set head $inst }
}
if {$head eq ""} { error "plant_floorplan_faults: no head table" }
set row [lindex [$block getRows] 0]
set site [$row getSite]
set box [$head getBBox]
odb::dbRow_create $block planted_row $site [$box xMin] [expr {[$box yMin] - [$site getHeight]}] R0 HORIZONTAL 10 \
    [$site getWidth]

# SPARE GROUP REMOVED
set core [$block getCoreArea]
set nearest ""
set nearest_distance 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_TIEHI$} [$inst getName] -> group]} continue
    lassign [$inst getLocation] x y
    set distance [expr {$x - [$core xMin] + $y - [$core yMin]}]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
    }
}
if {$nearest eq ""} { error "plant_floorplan_faults: no spare group" }
# Its tie nets are dont_touch, which keeps their pins connected, so the flag goes first.
set nets {}
foreach net [$block getNets] {
    if {[string match spare_${nearest}_* [$net getName]]} {
        $net setDoNotTouch 0
        lappend nets $net
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_${nearest}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net $nets { odb::dbNet_destroy $net }
puts "plant_floorplan_faults: spare group $nearest removed, $removed cells"

write_db $::env(FAULT_DB_OUT)
