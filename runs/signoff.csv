name,figure,value
hru,bench_full_end_ns,4300.09
hru,bench_full_start_ns,1391.77
hru,bench_idle_end_ns,7623.82
hru,bench_idle_start_ns,5523.82
hru,bench_latency_cycles,36
hru,bench_pixels_per_cycle,1.9964
hru,cell_area_um2,16381.2
hru,core_area_um2,66645.8
hru,die_area_um2,67772.7
hru,excepted_endpoints,528
hru,exceptions,14
hru,hold_slack_ns,0.007347
hru,max_delays_ns,3.209
hru,period_ns,0.709
hru,power_mw,112.626
hru,setup_slack_ns,0.020534
hru,synth_cells,90605
hru,timed_endpoints,82353
hru,wire_length_um,864452
