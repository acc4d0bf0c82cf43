name,figure,value
tae,bench_probe_gbps,230.4
tae,bench_trigger_latency_cycles,5
tae,cell_area_um2,7553.14
tae,core_area_um2,37514.9
tae,die_area_um2,39252.9
tae,excepted_endpoints,24
tae,exceptions,8
tae,hold_slack_ns,0.004896
tae,max_delays_ns,11.111
tae,period_ns,1.111
tae,power_mw,89.5757
tae,setup_slack_ns,0.038087
tae,synth_cells,54502
tae,timed_endpoints,33020
tae,wire_length_um,558330
tae_eco,bench_probe_gbps,230.4
tae_eco,bench_trigger_latency_cycles,5
tae_eco,cell_area_um2,7551.97
tae_eco,core_area_um2,37514.9
tae_eco,die_area_um2,39252.9
tae_eco,excepted_endpoints,24
tae_eco,exceptions,8
tae_eco,hold_slack_ns,0.005449
tae_eco,max_delays_ns,11.111
tae_eco,period_ns,1.111
tae_eco,power_mw,89.8739
tae_eco,setup_slack_ns,0.038142
tae_eco,synth_cells,54502
tae_eco,timed_endpoints,33020
tae_eco,wire_length_um,558941
