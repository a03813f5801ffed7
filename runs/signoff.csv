name,figure,value
rs_engine,bench_pass_latency,12
rs_engine,bench_r7_pass_cycles,908
rs_engine,bench_solve_cycles,2272
rs_engine,bench_tile_cycles,64
rs_engine,bench_virus_end_ns,62636
rs_engine,bench_virus_start_ns,61136
rs_engine,bench_words_per_cycle,0.9924
rs_engine,cell_area_um2,9236.28
rs_engine,core_area_um2,81893.9
rs_engine,die_area_um2,83160.7
rs_engine,excepted_endpoints,1256
rs_engine,exceptions,14
rs_engine,hold_slack_ns,0.008438
rs_engine,max_delays_ns,0.937
rs_engine,period_ns,0.937
rs_engine,power_mw,133.417
rs_engine,setup_slack_ns,0.021318
rs_engine,synth_cells,46753
rs_engine,timed_endpoints,56180
rs_engine,wire_length_um,597920
rs_slice,bench_pass_latency,12
rs_slice,bench_r7_pass_cycles,908
rs_slice,bench_solve_cycles,2272
rs_slice,bench_tile_cycles,64
rs_slice,bench_virus_end_ns,62636
rs_slice,bench_virus_start_ns,61136
rs_slice,bench_words_per_cycle,0.9924
rs_slice,cell_area_um2,3701.54
rs_slice,core_area_um2,14195.7
rs_slice,die_area_um2,14717.1
rs_slice,excepted_endpoints,0
rs_slice,exceptions,2
rs_slice,hold_slack_ns,0.004156
rs_slice,period_ns,0.937
rs_slice,power_mw,25.4609
rs_slice,setup_slack_ns,0.016111
rs_slice,synth_cells,23553
rs_slice,timed_endpoints,12340
rs_slice,wire_length_um,239593
