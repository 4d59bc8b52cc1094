# CLOCKS
switch $mode {
    func {
        set core_period 1250.0
        set noc_period 1000.0
    }
    shift {
        set core_period 10000.0
        set noc_period 10000.0
    }
    default {
        error "clocks.sdc: no clock periods for mode $mode"
    }
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_noc -period $noc_period [get_ports clk_noc]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_noc}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set setup_share 0.03   ;# of the period
set_clock_uncertainty -setup [expr {$setup_share * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {$setup_share * $noc_period}] [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_noc}]
