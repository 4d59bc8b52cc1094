# Plain flops become scan flops (DFFHQN* to SDFH*) before placement. Reset synchronizers (DFFASRHQN) and synchronizer
# first stages stay as they are. Each scan flop shifts from its own output until the chains are stitched after global
# placement.
set block [ord::get_db_block]
set db [ord::get_db]
set exclude $::env(SCAN_EXCLUDE)

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "swap.tcl: scan_en drives no net" }

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} continue
    set name [$inst getName]
    if {[regexp -nocase $exclude $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$flavour]
    if {$scan_master eq "NULL"} { error "swap.tcl: no scan twin for $master_name" }

    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

if {$swapped == 0} { error "swap.tcl: no flop to swap" }
puts "scan: $swapped flops swapped to scan flops, $kept synchronizer first stages kept"
