# CROSSINGS
# Every path between clk_core and clk_noc passes a two-flop synchronizer or is read behind a synchronized pointer,
# so its delay is bounded to one NoC period and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_core]
