name,figure,value
stettler,bench_cycles,141483
stettler,bench_cycles_per_pixel,8.058
stettler,bench_winner_latency,11
stettler,cell_area_um2,11000.9
stettler,core_area_um2,47623.2
stettler,die_area_um2,49566.2
stettler,excepted_endpoints,0
stettler,exceptions,1
stettler,hold_slack_ns,0.003014
stettler,period_ns,0.889
stettler,power_mw,72.5912
stettler,setup_slack_ns,0.002172
stettler,synth_cells,71529
stettler,timed_endpoints,67076
stettler,wire_length_um,540018
stettler-patch,bench_cycles,141483
stettler-patch,bench_cycles_per_pixel,8.058
stettler-patch,bench_winner_latency,11
stettler-patch,cell_area_um2,11001
stettler-patch,core_area_um2,47623.2
stettler-patch,die_area_um2,49566.2
stettler-patch,excepted_endpoints,0
stettler-patch,exceptions,1
stettler-patch,hold_slack_ns,0.003115
stettler-patch,period_ns,0.889
stettler-patch,power_mw,72.5842
stettler-patch,setup_slack_ns,0.009286
stettler-patch,synth_cells,71658
stettler-patch,timed_endpoints,67076
stettler-patch,wire_length_um,540065
