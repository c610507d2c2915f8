name,figure,value
lytham_tpk,bench_cycles,1095
lytham_tpk,bench_cycles_per_leaf,4
lytham_tpk,cell_area_um2,26518.6
lytham_tpk,core_area_um2,86294.9
lytham_tpk,die_area_um2,86294.9
lytham_tpk,excepted_endpoints,208
lytham_tpk,exceptions,12
lytham_tpk,hold_slack_ns,0.006248
lytham_tpk,max_delays_ns,0.909
lytham_tpk,period_ns,0.909
lytham_tpk,power_mw,216.866
lytham_tpk,setup_slack_ns,0.010344
lytham_tpk,synth_cells,143578
lytham_tpk,timed_endpoints,139414
lytham_tpk,wire_length_um,1.40752e+06
