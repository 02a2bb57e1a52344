name,figure,value
lingcod_agg,bench_cycles,24870
lingcod_agg,bench_rx_beats_per_cycle,1
lingcod_agg,bench_tx_beats_per_cycle,1
lingcod_agg,bench_workload_end_ns,169460
lingcod_agg,bench_workload_start_ns,19466
lingcod_agg,cell_area_um2,1.38717e+06
lingcod_agg,core_area_um2,4.40387e+06
lingcod_agg,die_area_um2,4.48953e+06
lingcod_agg,excepted_endpoints,8146
lingcod_agg,exceptions,17
lingcod_agg,hold_slack_ns,0.095862
lingcod_agg,max_delays_ns,98.333
lingcod_agg,period_ns,8.333
lingcod_agg,power_mw,30.7689
lingcod_agg,setup_slack_ns,0.696556
lingcod_agg,synth_cells,56757
lingcod_agg,timed_endpoints,56230
lingcod_agg,wire_length_um,5.30397e+06
lingcod_agg_eco,bench_cycles,24870
lingcod_agg_eco,bench_rx_beats_per_cycle,1
lingcod_agg_eco,bench_tx_beats_per_cycle,1
lingcod_agg_eco,bench_workload_end_ns,169460
lingcod_agg_eco,bench_workload_start_ns,19466
lingcod_agg_eco,cell_area_um2,1.38816e+06
lingcod_agg_eco,changed_instance_fraction,0.0015421
lingcod_agg_eco,core_area_um2,4.40387e+06
lingcod_agg_eco,die_area_um2,4.48953e+06
lingcod_agg_eco,excepted_endpoints,8146
lingcod_agg_eco,exceptions,17
lingcod_agg_eco,hold_slack_ns,0.096399
lingcod_agg_eco,max_delays_ns,98.333
lingcod_agg_eco,period_ns,8.333
lingcod_agg_eco,power_mw,31.4754
lingcod_agg_eco,setup_slack_ns,0.316336
lingcod_agg_eco,synth_cells,56757
lingcod_agg_eco,timed_endpoints,56230
lingcod_agg_eco,wire_length_um,5.30523e+06
lingcod_agg_revb,bench_cycles,24870
lingcod_agg_revb,bench_rx_beats_per_cycle,1
lingcod_agg_revb,bench_tx_beats_per_cycle,1
lingcod_agg_revb,bench_workload_end_ns,169460
lingcod_agg_revb,bench_workload_start_ns,19466
lingcod_agg_revb,cell_area_um2,1.38816e+06
lingcod_agg_revb,core_area_um2,4.40387e+06
lingcod_agg_revb,die_area_um2,4.48953e+06
lingcod_agg_revb,excepted_endpoints,8146
lingcod_agg_revb,exceptions,17
lingcod_agg_revb,hold_slack_ns,0.096399
lingcod_agg_revb,max_delays_ns,98.333
lingcod_agg_revb,period_ns,8.333
lingcod_agg_revb,power_mw,31.4765
lingcod_agg_revb,setup_slack_ns,0.316509
lingcod_agg_revb,synth_cells,56605
lingcod_agg_revb,timed_endpoints,56230
lingcod_agg_revb,wire_length_um,5.30765e+06
