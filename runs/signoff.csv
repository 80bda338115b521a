name,figure,value
hru,bench_full_end_ns,4300.09
hru,bench_full_start_ns,1391.77
hru,bench_idle_end_ns,7623.82
hru,bench_idle_start_ns,5523.82
hru,bench_latency_cycles,36
hru,bench_pixels_per_cycle,1.9964
hru,cell_area_um2,15824.7
hru,core_area_um2,66755
hru,die_area_um2,67882.8
hru,excepted_endpoints,528
hru,exceptions,14
hru,hold_slack_ns,0.003578
hru,max_delays_ns,3.209
hru,period_ns,0.709
hru,power_mw,109.857
hru,setup_slack_ns,0.015552
hru,synth_cells,93172
hru,timed_endpoints,81767
hru,wire_length_um,843982
hru_1500,bench_full_end_ns,4300.09
hru_1500,bench_full_start_ns,1391.77
hru_1500,bench_idle_end_ns,7623.82
hru_1500,bench_idle_start_ns,5523.82
hru_1500,bench_latency_cycles,36
hru_1500,bench_pixels_per_cycle,1.9964
hru_1500,cell_area_um2,15917.3
hru_1500,core_area_um2,66755
hru_1500,die_area_um2,67882.8
hru_1500,excepted_endpoints,624
hru_1500,exceptions,14
hru_1500,hold_slack_ns,0.003399
hru_1500,max_delays_ns,3.166
hru_1500,period_ns,0.666
hru_1500,power_mw,117.478
hru_1500,setup_slack_ns,0.002547
hru_1500,synth_cells,91914
hru_1500,timed_endpoints,82171
hru_1500,wire_length_um,856200
hru_eco,bench_full_end_ns,4300.09
hru_eco,bench_full_start_ns,1391.77
hru_eco,bench_idle_end_ns,7623.82
hru_eco,bench_idle_start_ns,5523.82
hru_eco,bench_latency_cycles,36
hru_eco,bench_pixels_per_cycle,1.9964
hru_eco,cell_area_um2,15917.3
hru_eco,core_area_um2,66755
hru_eco,die_area_um2,67882.8
hru_eco,excepted_endpoints,624
hru_eco,exceptions,14
hru_eco,hold_slack_ns,0.003399
hru_eco,max_delays_ns,3.209
hru_eco,period_ns,0.709
hru_eco,power_mw,110.276
hru_eco,setup_slack_ns,0.009115
hru_eco,synth_cells,91914
hru_eco,timed_endpoints,82171
hru_eco,wire_length_um,856200
hru_eco2,bench_full_end_ns,4300.09
hru_eco2,bench_full_start_ns,1391.77
hru_eco2,bench_idle_end_ns,7623.82
hru_eco2,bench_idle_start_ns,5523.82
hru_eco2,bench_latency_cycles,36
hru_eco2,bench_pixels_per_cycle,1.9964
hru_eco2,cell_area_um2,15917.3
hru_eco2,core_area_um2,66755
hru_eco2,die_area_um2,67882.8
hru_eco2,excepted_endpoints,624
hru_eco2,exceptions,14
hru_eco2,hold_slack_ns,0.003399
hru_eco2,max_delays_ns,3.209
hru_eco2,period_ns,0.709
hru_eco2,power_mw,109.796
hru_eco2,setup_slack_ns,0.009117
hru_eco2,standard_cell_power_mw,57.6364
hru_eco2,synth_cells,91914
hru_eco2,timed_endpoints,82171
hru_eco2,wire_length_um,856200
