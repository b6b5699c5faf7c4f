name,figure,value
fme,bench_idle_end_ns,84786
fme,bench_idle_start_ns,12086
fme,bench_load_end_ns,41632
fme,bench_load_start_ns,14398
fme,bench_mb_cycles,536
fme,bench_rate_end_ns,49120
fme,bench_rate_start_ns,8408
fme,cell_area_um2,1.24532e+06
fme,core_area_um2,3.42826e+06
fme,die_area_um2,3.51e+06
fme,excepted_endpoints,3340
fme,exceptions,9
fme,hold_slack_ns,0.081659
fme,max_delays_ns,7.27
fme,period_ns,7.27
fme,power_mw,64.7776
fme,setup_slack_ns,0.862078
fme,synth_cells,60741
fme,timed_endpoints,43696
fme,wire_length_um,3.80476e+06
