name,figure,value
rim_top,bench_accumulation_end_ns,415997
rim_top,bench_accumulation_start_ns,6389
rim_top,bench_drain_end_ns,480756
rim_top,bench_drain_start_ns,415997
rim_top,bench_profile_cycles,8094
rim_top,cell_area_um2,2.11927e+06
rim_top,core_area_um2,4.99602e+06
rim_top,die_area_um2,5.104e+06
rim_top,excepted_endpoints,2400
rim_top,exceptions,16
rim_top,hold_slack_ns,0.126191
rim_top,max_delays_ns,8
rim_top,period_ns,8
rim_top,power_mw,42.0951
rim_top,setup_slack_ns,0.109639
rim_top,synth_cells,137365
rim_top,timed_endpoints,53464
rim_top,wire_length_um,1.19761e+07
