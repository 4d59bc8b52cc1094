# Planted fault for the grid report: one logic cell's VDD pin is taken off its net in a copy of the database.
foreach name {GRID_FAULT_DB_IN GRID_FAULT_DB_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "grid_fault_supply: $name is not set" }
}
read_db $::env(GRID_FAULT_DB_IN)
set planted ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $iterm disconnect
    set planted [$inst getName]
    break
}
if {$planted eq ""} { error "grid_fault_supply: no buffer with a connected VDD pin" }
puts "planted: $planted/VDD off its net"
write_db $::env(GRID_FAULT_DB_OUT)
