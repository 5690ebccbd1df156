name,figure,value
fru,bench_bist_cycles,3349
fru,bench_cycles,5747
fru,bench_drain_cycles,1405
fru,bench_drain_cycles_dilute,1914
fru,bench_latency_cycles,7
fru,bench_updates_per_cycle,3.672
fru,bench_updates_per_cycle_dilute,3.546
fru,cell_area_um2,26176.1
fru,core_area_um2,73460.4
fru,die_area_um2,75870.7
fru,die_aspect,1.49988
fru,hold_slack_ns,0.003546
fru,period_ns,1.111
fru,power_mw,99.09
fru,setup_slack_ns,0.054021
fru,synth_cells,125670
fru,wire_length_um,1.77626e+06
