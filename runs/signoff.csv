name,figure,value
lytham_tpk,bench_cycles,1095
lytham_tpk,bench_cycles_per_leaf,4
lytham_tpk,cell_area_um2,26240.1
lytham_tpk,core_area_um2,84025.6
lytham_tpk,die_area_um2,84025.6
lytham_tpk,excepted_endpoints,208
lytham_tpk,exceptions,12
lytham_tpk,hold_slack_ns,0.006202
lytham_tpk,max_delays_ns,0.909
lytham_tpk,period_ns,0.909
lytham_tpk,power_mw,217.713
lytham_tpk,setup_slack_ns,0.005478
lytham_tpk,synth_cells,143578
lytham_tpk,timed_endpoints,139414
lytham_tpk,wire_length_um,1.37802e+06
