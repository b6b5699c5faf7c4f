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
