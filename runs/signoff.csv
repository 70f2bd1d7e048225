name,figure,value
rim_top,bench_accumulation_end_ns,415997
rim_top,bench_accumulation_start_ns,6389
rim_top,bench_drain_end_ns,480756
rim_top,bench_drain_start_ns,415997
rim_top,bench_profile_cycles,8094
rim_top,cell_area_um2,2.10322e+06
rim_top,core_area_um2,4.99602e+06
rim_top,die_area_um2,5.104e+06
rim_top,excepted_endpoints,2996
rim_top,exceptions,16
rim_top,hold_slack_ns,0.108276
rim_top,max_delays_ns,8
rim_top,period_ns,8
rim_top,power_mw,16.7494
rim_top,setup_slack_ns,0.156207
rim_top,synth_cells,134337
rim_top,timed_endpoints,55170
rim_top,wire_length_um,1.16781e+07
