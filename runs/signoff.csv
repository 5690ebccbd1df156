name,figure,value
fru,bench_bist_cycles,3349
fru,bench_cycles,5747
fru,bench_drain_cycles,1405
fru,bench_drain_cycles_dilute,1914
fru,bench_latency_cycles,7
fru,bench_updates_per_cycle,3.672
fru,bench_updates_per_cycle_dilute,3.546
fru,cell_area_um2,25909
fru,core_area_um2,73460.4
fru,die_area_um2,75870.7
fru,die_aspect,1.49988
fru,excepted_endpoints,6649
fru,exceptions,19
fru,hold_slack_ns,0.010074
fru,max_delays_ns,33.333
fru,period_ns,1.111
fru,power_mw,98.7235
fru,setup_slack_ns,0.084792
fru,synth_cells,126160
fru,timed_endpoints,362370
fru,wire_length_um,1.75783e+06
fru_eco,bench_bist_cycles,3349
fru_eco,bench_cycles,5747
fru_eco,bench_drain_cycles,1405
fru_eco,bench_drain_cycles_dilute,1914
fru_eco,bench_latency_cycles,7
fru_eco,bench_updates_per_cycle,3.672
fru_eco,bench_updates_per_cycle_dilute,3.546
fru_eco,cell_area_um2,26004.8
fru_eco,core_area_um2,73460.4
fru_eco,die_area_um2,75870.7
fru_eco,die_aspect,1.49988
fru_eco,excepted_endpoints,6677
fru_eco,exceptions,19
fru_eco,hold_slack_ns,0.009002
fru_eco,max_delays_ns,33.333
fru_eco,period_ns,1.111
fru_eco,power_mw,99.1413
fru_eco,setup_slack_ns,0.075877
fru_eco,synth_cells,125670
fru_eco,timed_endpoints,362400
fru_eco,wire_length_um,1.78839e+06
