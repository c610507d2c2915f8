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
lytham_tpk_1200,bench_cycles,1095
lytham_tpk_1200,bench_cycles_per_leaf,4
lytham_tpk_1200,cell_area_um2,26469.8
lytham_tpk_1200,core_area_um2,84025.6
lytham_tpk_1200,die_area_um2,84025.6
lytham_tpk_1200,excepted_endpoints,208
lytham_tpk_1200,exceptions,12
lytham_tpk_1200,hold_slack_ns,0.007999
lytham_tpk_1200,max_delays_ns,0.833
lytham_tpk_1200,period_ns,0.833
lytham_tpk_1200,power_mw,228.976
lytham_tpk_1200,setup_slack_ns,0.007185
lytham_tpk_1200,synth_cells,145357
lytham_tpk_1200,timed_endpoints,141600
lytham_tpk_1200,wire_length_um,1.38918e+06
lytham_tpk_eco1,bench_cycles,1095
lytham_tpk_eco1,bench_cycles_per_leaf,4
lytham_tpk_eco1,cell_area_um2,26246.9
lytham_tpk_eco1,core_area_um2,84025.6
lytham_tpk_eco1,die_area_um2,84025.6
lytham_tpk_eco1,excepted_endpoints,208
lytham_tpk_eco1,exceptions,12
lytham_tpk_eco1,hold_slack_ns,0.006201
lytham_tpk_eco1,max_delays_ns,0.909
lytham_tpk_eco1,period_ns,0.909
lytham_tpk_eco1,power_mw,217.714
lytham_tpk_eco1,setup_slack_ns,0.005236
lytham_tpk_eco1,synth_cells,143298
lytham_tpk_eco1,timed_endpoints,139414
lytham_tpk_eco1,wire_length_um,1.3785e+06
