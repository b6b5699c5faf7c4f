name,figure,value
fme,bench_idle_end_ns,84786
fme,bench_idle_start_ns,12086
fme,bench_load_end_ns,41632
fme,bench_load_start_ns,14398
fme,bench_mb_cycles,536
fme,bench_rate_end_ns,49120
fme,bench_rate_start_ns,8408
fme,cell_area_um2,1.26174e+06
fme,core_area_um2,3.42826e+06
fme,die_area_um2,3.51e+06
fme,excepted_endpoints,3350
fme,exceptions,9
fme,hold_slack_ns,0.064796
fme,max_delays_ns,7.27
fme,period_ns,7.27
fme,power_mw,59.9151
fme,setup_slack_ns,1.53975
fme,synth_cells,55960
fme,timed_endpoints,43820
fme,wire_length_um,3.61231e+06
fme_160,bench_idle_end_ns,72909
fme_160,bench_idle_start_ns,10409
fme_160,bench_load_end_ns,35803
fme_160,bench_load_start_ns,12391
fme_160,bench_mb_cycles,536
fme_160,bench_rate_end_ns,42247
fme_160,bench_rate_start_ns,7247
fme_160,cell_area_um2,1.26174e+06
fme_160,core_area_um2,3.42826e+06
fme_160,die_area_um2,3.51e+06
fme_160,excepted_endpoints,3350
fme_160,exceptions,9
fme_160,hold_slack_ns,0.064796
fme_160,max_delays_ns,6.25
fme_160,period_ns,6.25
fme_160,power_mw,69.6592
fme_160,setup_slack_ns,0.519747
fme_160,synth_cells,55960
fme_160,timed_endpoints,43820
fme_160,wire_length_um,3.61231e+06
fme_160_eco2,bench_idle_end_ns,72909
fme_160_eco2,bench_idle_start_ns,10409
fme_160_eco2,bench_load_end_ns,35803
fme_160_eco2,bench_load_start_ns,12391
fme_160_eco2,bench_mb_cycles,536
fme_160_eco2,bench_rate_end_ns,42247
fme_160_eco2,bench_rate_start_ns,7247
fme_160_eco2,cell_area_um2,1.26174e+06
fme_160_eco2,core_area_um2,3.42826e+06
fme_160_eco2,die_area_um2,3.51e+06
fme_160_eco2,eco_nets_rerouted,118
fme_160_eco2,excepted_endpoints,3352
fme_160_eco2,exceptions,9
fme_160_eco2,hold_slack_ns,0.065027
fme_160_eco2,max_delays_ns,6.25
fme_160_eco2,period_ns,6.25
fme_160_eco2,power_mw,69.6606
fme_160_eco2,setup_slack_ns,0.519806
fme_160_eco2,synth_cells,55988
fme_160_eco2,timed_endpoints,43842
fme_160_eco2,wire_length_um,3.6208e+06
fme_eco2,bench_idle_end_ns,84786
fme_eco2,bench_idle_start_ns,12086
fme_eco2,bench_load_end_ns,41632
fme_eco2,bench_load_start_ns,14398
fme_eco2,bench_mb_cycles,536
fme_eco2,bench_rate_end_ns,49120
fme_eco2,bench_rate_start_ns,8408
fme_eco2,cell_area_um2,1.26174e+06
fme_eco2,core_area_um2,3.42826e+06
fme_eco2,die_area_um2,3.51e+06
fme_eco2,eco_nets_rerouted,118
fme_eco2,excepted_endpoints,3352
fme_eco2,exceptions,9
fme_eco2,hold_slack_ns,0.065027
fme_eco2,max_delays_ns,7.27
fme_eco2,period_ns,7.27
fme_eco2,power_mw,59.9163
fme_eco2,setup_slack_ns,1.53981
fme_eco2,synth_cells,55988
fme_eco2,timed_endpoints,43842
fme_eco2,wire_length_um,3.6208e+06
