name,figure,value
mandola,bench_cycles,6644
mandola,bench_egress_valid_fraction,0.634
mandola,bench_ingress_ready_fraction,1
mandola,bench_latency_cycles,8
mandola,bench_left_outer_probe_rows_per_cycle,1
mandola,bench_mean_chain_length,1.5
mandola,bench_not_exists_latency_cycles,8
mandola,bench_not_exists_mean_chain_length,1.5
mandola,bench_not_exists_probe_rows_per_cycle,1
mandola,bench_probe_rows_per_cycle,1
mandola,cell_area_um2,7103.52
mandola,core_area_um2,28637.5
mandola,die_area_um2,30139.8
mandola,excepted_endpoints,19086
mandola,exceptions,12
mandola,hold_slack_ns,0.008246
mandola,max_delays_ns,1
mandola,period_ns,1.25
mandola,power_mw,35.3992
mandola,setup_slack_ns,0.024342
mandola,synth_cells,47948
mandola,timed_endpoints,37417
mandola,wire_length_um,587575
mandola_eco1,bench_cycles,6644
mandola_eco1,bench_egress_valid_fraction,0.634
mandola_eco1,bench_ingress_ready_fraction,1
mandola_eco1,bench_latency_cycles,8
mandola_eco1,bench_left_outer_probe_rows_per_cycle,1
mandola_eco1,bench_mean_chain_length,1.5
mandola_eco1,bench_not_exists_latency_cycles,8
mandola_eco1,bench_not_exists_mean_chain_length,1.5
mandola_eco1,bench_not_exists_probe_rows_per_cycle,1
mandola_eco1,bench_probe_rows_per_cycle,1
mandola_eco1,cell_area_um2,6869.09
mandola_eco1,core_area_um2,28637.5
mandola_eco1,die_area_um2,30139.8
mandola_eco1,excepted_endpoints,18882
mandola_eco1,exceptions,12
mandola_eco1,hold_slack_ns,0.01096
mandola_eco1,max_delays_ns,1
mandola_eco1,period_ns,1.25
mandola_eco1,power_mw,35.1051
mandola_eco1,setup_slack_ns,0.013436
mandola_eco1,synth_cells,47045
mandola_eco1,timed_endpoints,37131
mandola_eco1,wire_length_um,564044
mandola_eco2,bench_cycles,6649
mandola_eco2,bench_egress_valid_fraction,0.634
mandola_eco2,bench_ingress_ready_fraction,1
mandola_eco2,bench_latency_cycles,8
mandola_eco2,bench_left_outer_probe_rows_per_cycle,1
mandola_eco2,bench_mean_chain_length,1.5
mandola_eco2,bench_not_exists_latency_cycles,8
mandola_eco2,bench_not_exists_mean_chain_length,1.5
mandola_eco2,bench_not_exists_probe_rows_per_cycle,1
mandola_eco2,bench_probe_rows_per_cycle,1
mandola_eco2,cell_area_um2,7103.52
mandola_eco2,core_area_um2,28637.5
mandola_eco2,die_area_um2,30139.8
mandola_eco2,excepted_endpoints,19094
mandola_eco2,exceptions,12
mandola_eco2,hold_slack_ns,0.008247
mandola_eco2,max_delays_ns,1
mandola_eco2,period_ns,1.25
mandola_eco2,power_mw,35.399
mandola_eco2,setup_slack_ns,0.024317
mandola_eco2,synth_cells,46526
mandola_eco2,timed_endpoints,37427
mandola_eco2,wire_length_um,587984
mandola_eco3,bench_cycles,6649
mandola_eco3,bench_egress_valid_fraction,0.634
mandola_eco3,bench_ingress_ready_fraction,1
mandola_eco3,bench_latency_cycles,8
mandola_eco3,bench_left_outer_probe_rows_per_cycle,1
mandola_eco3,bench_mean_chain_length,1.5
mandola_eco3,bench_not_exists_latency_cycles,8
mandola_eco3,bench_not_exists_mean_chain_length,1.5
mandola_eco3,bench_not_exists_probe_rows_per_cycle,1
mandola_eco3,bench_probe_rows_per_cycle,1
mandola_eco3,cell_area_um2,7103.52
mandola_eco3,core_area_um2,28637.5
mandola_eco3,die_area_um2,30139.8
mandola_eco3,excepted_endpoints,19100
mandola_eco3,exceptions,12
mandola_eco3,hold_slack_ns,0.008247
mandola_eco3,max_delays_ns,1
mandola_eco3,period_ns,1.25
mandola_eco3,power_mw,35.4019
mandola_eco3,setup_slack_ns,0.024307
mandola_eco3,synth_cells,48305
mandola_eco3,timed_endpoints,37432
mandola_eco3,wire_length_um,588397
mandola_eco4,bench_cycles,6649
mandola_eco4,bench_egress_valid_fraction,0.634
mandola_eco4,bench_ingress_ready_fraction,1
mandola_eco4,bench_latency_cycles,8
mandola_eco4,bench_left_outer_probe_rows_per_cycle,1
mandola_eco4,bench_mean_chain_length,1.5
mandola_eco4,bench_not_exists_latency_cycles,8
mandola_eco4,bench_not_exists_mean_chain_length,1.5
mandola_eco4,bench_not_exists_probe_rows_per_cycle,1
mandola_eco4,bench_probe_rows_per_cycle,1
mandola_eco4,cell_area_um2,7103.52
mandola_eco4,core_area_um2,28637.5
mandola_eco4,die_area_um2,30139.8
mandola_eco4,excepted_endpoints,19106
mandola_eco4,exceptions,12
mandola_eco4,hold_slack_ns,0.008247
mandola_eco4,max_delays_ns,1
mandola_eco4,period_ns,1.25
mandola_eco4,power_mw,35.4033
mandola_eco4,setup_slack_ns,0.024307
mandola_eco4,synth_cells,47775
mandola_eco4,timed_endpoints,37437
mandola_eco4,wire_length_um,588532
