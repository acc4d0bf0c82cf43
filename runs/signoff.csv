name,figure,value
tae,bench_probe_gbps,230.4
tae,bench_trigger_latency_cycles,5
tae,cell_area_um2,7972.81
tae,core_area_um2,37514.9
tae,die_area_um2,39252.9
tae,excepted_endpoints,24
tae,exceptions,8
tae,hold_slack_ns,0.004428
tae,max_delays_ns,11.111
tae,period_ns,1.111
tae,power_mw,89.839
tae,setup_slack_ns,0.042099
tae,synth_cells,54502
tae,timed_endpoints,33020
tae,wire_length_um,555516
