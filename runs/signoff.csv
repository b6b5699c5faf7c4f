name,figure,value
fme,bench_idle_end_ns,84757
fme,bench_idle_start_ns,12057
fme,bench_load_end_ns,41603
fme,bench_load_start_ns,14369
fme,bench_mb_cycles,536
fme,bench_rate_end_ns,49091
fme,bench_rate_start_ns,8379
fme,cell_area_um2,1.24457e+06
fme,core_area_um2,3.42826e+06
fme,die_area_um2,3.51e+06
fme,excepted_endpoints,3324
fme,exceptions,9
fme,hold_slack_ns,0.051788
fme,max_delays_ns,7.27
fme,period_ns,7.27
fme,power_mw,64.0522
fme,setup_slack_ns,0.764232
fme,synth_cells,60741
fme,timed_endpoints,43648
fme,wire_length_um,3.77445e+06
fme_eco1,bench_idle_end_ns,84786
fme_eco1,bench_idle_start_ns,12086
fme_eco1,bench_load_end_ns,41632
fme_eco1,bench_load_start_ns,14398
fme_eco1,bench_mb_cycles,536
fme_eco1,bench_rate_end_ns,49120
fme_eco1,bench_rate_start_ns,8408
fme_eco1,cell_area_um2,1.24538e+06
fme_eco1,core_area_um2,3.42826e+06
fme_eco1,die_area_um2,3.51e+06
fme_eco1,eco_cells_removed,40
fme_eco1,eco_cells_resized,0
fme_eco1,eco_nets_rerouted,261
fme_eco1,excepted_endpoints,3340
fme_eco1,exceptions,9
fme_eco1,hold_slack_ns,0.051794
fme_eco1,max_delays_ns,7.27
fme_eco1,period_ns,7.27
fme_eco1,power_mw,64.1001
fme_eco1,setup_slack_ns,0.721158
fme_eco1,synth_cells,60741
fme_eco1,timed_endpoints,43696
fme_eco1,wire_length_um,3.78445e+06
