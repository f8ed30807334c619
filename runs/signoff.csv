name,figure,value
ide_tx,bench_cycles_per_64_beats,64
ide_tx,bench_first_beat_latency,16
ide_tx,bench_hold_depth,12
ide_tx,cell_area_um2,10663.3
ide_tx,core_area_um2,34628.5
ide_tx,die_area_um2,35439
ide_tx,excepted_endpoints,524
ide_tx,exceptions,11
ide_tx,first_beat_latency_over_depth,4
ide_tx,hold_slack_ns,0.001725
ide_tx,max_delays_ns,1
ide_tx,period_ns,1
ide_tx,power_mw,124.091
ide_tx,setup_slack_ns,0.019365
ide_tx,synth_cells,63923
ide_tx,timed_endpoints,56138
ide_tx,wire_length_um,547410
ide_tx_b0,bench_cycles_per_64_beats,64
ide_tx_b0,bench_first_beat_latency,16
ide_tx_b0,bench_hold_depth,12
ide_tx_b0,cell_area_um2,10778.4
ide_tx_b0,core_area_um2,34628.5
ide_tx_b0,die_area_um2,35439
ide_tx_b0,excepted_endpoints,524
ide_tx_b0,exceptions,11
ide_tx_b0,first_beat_latency_over_depth,4
ide_tx_b0,hold_slack_ns,0.002969
ide_tx_b0,max_delays_ns,1
ide_tx_b0,period_ns,1
ide_tx_b0,power_mw,124.24
ide_tx_b0,setup_slack_ns,0.019029
ide_tx_b0,synth_cells,63923
ide_tx_b0,timed_endpoints,56138
ide_tx_b0,wire_length_um,546801
ide_tx_c0,bench_cycles_per_64_beats,64
ide_tx_c0,bench_first_beat_latency,16
ide_tx_c0,bench_hold_depth,12
ide_tx_c0,cell_area_um2,11114.6
ide_tx_c0,core_area_um2,34628.5
ide_tx_c0,die_area_um2,35439
ide_tx_c0,excepted_endpoints,524
ide_tx_c0,exceptions,11
ide_tx_c0,first_beat_latency_over_depth,4
ide_tx_c0,hold_slack_ns,0.00395
ide_tx_c0,max_delays_ns,0.909
ide_tx_c0,period_ns,0.909
ide_tx_c0,power_mw,136.82
ide_tx_c0,setup_slack_ns,0.020016
ide_tx_c0,synth_cells,64061
ide_tx_c0,timed_endpoints,56138
ide_tx_c0,wire_length_um,550411
ide_tx_d0,bench_core_reset_cycles,4
ide_tx_d0,bench_cycles_per_64_beats,64
ide_tx_d0,bench_first_beat_latency,16
ide_tx_d0,bench_hold_depth,12
ide_tx_d0,cell_area_um2,11680.1
ide_tx_d0,core_area_um2,34628.5
ide_tx_d0,die_area_um2,35439
ide_tx_d0,excepted_endpoints,680
ide_tx_d0,exceptions,10
ide_tx_d0,first_beat_latency_over_depth,4
ide_tx_d0,hold_slack_ns,0.005071
ide_tx_d0,max_delays_ns,1
ide_tx_d0,multicycles,2
ide_tx_d0,period_ns,1
ide_tx_d0,power_mw,125.634
ide_tx_d0,setup_slack_ns,0.022019
ide_tx_d0,synth_cells,67691
ide_tx_d0,timed_endpoints,75930
ide_tx_d0,wire_length_um,594878
