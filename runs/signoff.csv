name,figure,value
fep_engine,bench_credit_latency,5
fep_engine,bench_decision_spacing,6
fep_engine,bench_drain_cycles,256
fep_engine,bench_interval_end_cycles,246
fep_engine,bench_pairs_per_kcycle,1000
fep_engine,cell_area_um2,4490.68
fep_engine,core_area_um2,78277.6
fep_engine,die_area_um2,78545.5
fep_engine,excepted_endpoints,344
fep_engine,exceptions,10
fep_engine,hold_slack_ns,0.006549
fep_engine,max_delays_ns,1.176
fep_engine,period_ns,1.176
fep_engine,power_mw,124.757
fep_engine,setup_slack_ns,0.016751
fep_engine,synth_cells,25776
fep_engine,timed_endpoints,16670
fep_engine,wire_length_um,280493
fep_engine-eco,bench_credit_latency,5
fep_engine-eco,bench_decision_spacing,6
fep_engine-eco,bench_drain_cycles,256
fep_engine-eco,bench_interval_end_cycles,246
fep_engine-eco,bench_pairs_per_kcycle,1000
fep_engine-eco,cell_area_um2,4523.23
fep_engine-eco,core_area_um2,78277.6
fep_engine-eco,die_area_um2,78545.5
fep_engine-eco,excepted_endpoints,344
fep_engine-eco,exceptions,10
fep_engine-eco,hold_slack_ns,0.005021
fep_engine-eco,max_delays_ns,1.176
fep_engine-eco,period_ns,1.176
fep_engine-eco,power_mw,124.831
fep_engine-eco,setup_slack_ns,0.010779
fep_engine-eco,synth_cells,25776
fep_engine-eco,timed_endpoints,16670
fep_engine-eco,wire_length_um,281457
fep_tile,bench_credit_latency,5
fep_tile,bench_interval_end_cycles,246
fep_tile,bench_pairs_per_kcycle,1000
fep_tile,cell_area_um2,4237.46
fep_tile,core_area_um2,13043.9
fep_tile,die_area_um2,13542
fep_tile,excepted_endpoints,0
fep_tile,exceptions,2
fep_tile,hold_slack_ns,0.005496
fep_tile,period_ns,1.176
fep_tile,power_mw,26.0014
fep_tile,setup_slack_ns,0.060772
fep_tile,synth_cells,28170
fep_tile,timed_endpoints,16348
fep_tile,wire_length_um,142511
fep_tile-eco,bench_credit_latency,5
fep_tile-eco,bench_interval_end_cycles,246
fep_tile-eco,bench_pairs_per_kcycle,1000
fep_tile-eco,cell_area_um2,4252.84
fep_tile-eco,core_area_um2,13043.9
fep_tile-eco,die_area_um2,13542
fep_tile-eco,excepted_endpoints,0
fep_tile-eco,exceptions,2
fep_tile-eco,hold_slack_ns,0.004308
fep_tile-eco,period_ns,1.176
fep_tile-eco,power_mw,26.0148
fep_tile-eco,setup_slack_ns,0.059659
fep_tile-eco,synth_cells,28170
fep_tile-eco,timed_endpoints,16348
fep_tile-eco,wire_length_um,142847
