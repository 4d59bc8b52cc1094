name,figure,value
mandola,bench_cycles,6644
mandola,bench_egress_valid_fraction,0.634
mandola,bench_ingress_ready_fraction,1
mandola,bench_latency_cycles,8
mandola,bench_left_outer_probe_rows_per_cycle,1
mandola,bench_mean_chain_length,1.5
mandola,bench_probe_rows_per_cycle,1
mandola,cell_area_um2,6866.36
mandola,core_area_um2,28637.5
mandola,die_area_um2,30139.8
mandola,excepted_endpoints,18872
mandola,exceptions,12
mandola,hold_slack_ns,0.012128
mandola,max_delays_ns,1
mandola,period_ns,1.25
mandola,power_mw,35.021
mandola,setup_slack_ns,0.027728
mandola,synth_cells,46632
mandola,timed_endpoints,37116
mandola,wire_length_um,563512
