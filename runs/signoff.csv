name,figure,value
dugong_tae,bench_bits_per_cycle,2
dugong_tae,bench_busy_end_ns,9534.78
dugong_tae,bench_busy_start_ns,8184.45
dugong_tae,bench_idle_end_ns,15903.5
dugong_tae,bench_idle_start_ns,14021.5
dugong_tae,cell_area_um2,7694.46
dugong_tae,core_area_um2,19707.5
dugong_tae,die_area_um2,20965.3
dugong_tae,excepted_endpoints,358
dugong_tae,exceptions,12
dugong_tae,hold_slack_ns,0.002238
dugong_tae,max_delays_ns,0.941
dugong_tae,period_ns,0.941
dugong_tae,power_mw,98.131
dugong_tae,setup_slack_ns,0.00674
dugong_tae,synth_cells,44690
dugong_tae,timed_endpoints,31355
dugong_tae,wire_length_um,324270
dugong_tae_1125,bench_bits_per_cycle,2
dugong_tae_1125,bench_busy_end_ns,9534.78
dugong_tae_1125,bench_busy_start_ns,8184.45
dugong_tae_1125,bench_idle_end_ns,15903.5
dugong_tae_1125,bench_idle_start_ns,14021.5
dugong_tae_1125,cell_area_um2,8128.13
dugong_tae_1125,core_area_um2,19707.5
dugong_tae_1125,die_area_um2,20965.3
dugong_tae_1125,excepted_endpoints,358
dugong_tae_1125,exceptions,12
dugong_tae_1125,hold_slack_ns,0.00646
dugong_tae_1125,max_delays_ns,0.889
dugong_tae_1125,period_ns,0.889
dugong_tae_1125,power_mw,106.729
dugong_tae_1125,setup_slack_ns,0.002614
dugong_tae_1125,synth_cells,46489
dugong_tae_1125,timed_endpoints,31359
dugong_tae_1125,wire_length_um,334554
dugong_tae_1125_eco3,bench_bits_per_cycle,2
dugong_tae_1125_eco3,bench_busy_end_ns,9534.78
dugong_tae_1125_eco3,bench_busy_start_ns,8184.45
dugong_tae_1125_eco3,bench_idle_end_ns,15903.5
dugong_tae_1125_eco3,bench_idle_start_ns,14021.5
dugong_tae_1125_eco3,cell_area_um2,8128.13
dugong_tae_1125_eco3,core_area_um2,19707.5
dugong_tae_1125_eco3,die_area_um2,20965.3
dugong_tae_1125_eco3,excepted_endpoints,358
dugong_tae_1125_eco3,exceptions,12
dugong_tae_1125_eco3,hold_slack_ns,0.00646
dugong_tae_1125_eco3,max_delays_ns,0.889
dugong_tae_1125_eco3,period_ns,0.889
dugong_tae_1125_eco3,power_mw,106.73
dugong_tae_1125_eco3,setup_slack_ns,0.002502
dugong_tae_1125_eco3,synth_cells,46288
dugong_tae_1125_eco3,timed_endpoints,31359
dugong_tae_1125_eco3,wire_length_um,334615
dugong_tae_1125_eco4,bench_bits_per_cycle,2
dugong_tae_1125_eco4,bench_busy_end_ns,9534.78
dugong_tae_1125_eco4,bench_busy_start_ns,8184.45
dugong_tae_1125_eco4,bench_idle_end_ns,15903.5
dugong_tae_1125_eco4,bench_idle_start_ns,14021.5
dugong_tae_1125_eco4,cell_area_um2,8069.67
dugong_tae_1125_eco4,core_area_um2,19707.5
dugong_tae_1125_eco4,die_area_um2,20965.3
dugong_tae_1125_eco4,excepted_endpoints,358
dugong_tae_1125_eco4,exceptions,12
dugong_tae_1125_eco4,hold_slack_ns,0.007049
dugong_tae_1125_eco4,max_delays_ns,0.889
dugong_tae_1125_eco4,period_ns,0.889
dugong_tae_1125_eco4,power_mw,105.439
dugong_tae_1125_eco4,setup_slack_ns,0.003563
dugong_tae_1125_eco4,synth_cells,46288
dugong_tae_1125_eco4,timed_endpoints,31359
dugong_tae_1125_eco4,wire_length_um,333714
dugong_tae_1125_eco5,bench_bits_per_cycle,2
dugong_tae_1125_eco5,bench_busy_end_ns,9534.78
dugong_tae_1125_eco5,bench_busy_start_ns,8184.45
dugong_tae_1125_eco5,bench_idle_end_ns,15903.5
dugong_tae_1125_eco5,bench_idle_start_ns,14021.5
dugong_tae_1125_eco5,cell_area_um2,8120.68
dugong_tae_1125_eco5,core_area_um2,19707.5
dugong_tae_1125_eco5,die_area_um2,20965.3
dugong_tae_1125_eco5,excepted_endpoints,358
dugong_tae_1125_eco5,exceptions,12
dugong_tae_1125_eco5,hold_slack_ns,0.007044
dugong_tae_1125_eco5,max_delays_ns,0.889
dugong_tae_1125_eco5,period_ns,0.889
dugong_tae_1125_eco5,power_mw,105.582
dugong_tae_1125_eco5,setup_slack_ns,0.003539
dugong_tae_1125_eco5,synth_cells,46994
dugong_tae_1125_eco5,timed_endpoints,31359
dugong_tae_1125_eco5,wire_length_um,336643
dugong_tae_1125_rel24,bench_bits_per_cycle,2
dugong_tae_1125_rel24,bench_busy_end_ns,9534.78
dugong_tae_1125_rel24,bench_busy_start_ns,8184.45
dugong_tae_1125_rel24,bench_idle_end_ns,15903.5
dugong_tae_1125_rel24,bench_idle_start_ns,14021.5
dugong_tae_1125_rel24,cell_area_um2,8204.27
dugong_tae_1125_rel24,core_area_um2,19707.5
dugong_tae_1125_rel24,die_area_um2,20965.3
dugong_tae_1125_rel24,excepted_endpoints,358
dugong_tae_1125_rel24,exceptions,12
dugong_tae_1125_rel24,hold_slack_ns,0.009894
dugong_tae_1125_rel24,max_delays_ns,0.889
dugong_tae_1125_rel24,period_ns,0.889
dugong_tae_1125_rel24,power_mw,106.405
dugong_tae_1125_rel24,setup_slack_ns,0.0002
dugong_tae_1125_rel24,synth_cells,47021
dugong_tae_1125_rel24,timed_endpoints,31499
dugong_tae_1125_rel24,wire_length_um,345872
dugong_tae_1125_rel25,bench_bits_per_cycle,2
dugong_tae_1125_rel25,bench_busy_end_ns,9534.78
dugong_tae_1125_rel25,bench_busy_start_ns,8184.45
dugong_tae_1125_rel25,bench_idle_end_ns,15903.5
dugong_tae_1125_rel25,bench_idle_start_ns,14021.5
dugong_tae_1125_rel25,cell_area_um2,8212.36
dugong_tae_1125_rel25,core_area_um2,19707.5
dugong_tae_1125_rel25,die_area_um2,20965.3
dugong_tae_1125_rel25,excepted_endpoints,358
dugong_tae_1125_rel25,exceptions,12
dugong_tae_1125_rel25,hold_slack_ns,0.001218
dugong_tae_1125_rel25,max_delays_ns,0.889
dugong_tae_1125_rel25,period_ns,0.889
dugong_tae_1125_rel25,power_mw,106.074
dugong_tae_1125_rel25,setup_slack_ns,0.008045
dugong_tae_1125_rel25,synth_cells,46572
dugong_tae_1125_rel25,timed_endpoints,31643
dugong_tae_1125_rel25,wire_length_um,340312
dugong_tae_eco1,bench_bits_per_cycle,2
dugong_tae_eco1,bench_busy_end_ns,9534.78
dugong_tae_eco1,bench_busy_start_ns,8184.45
dugong_tae_eco1,bench_idle_end_ns,15903.5
dugong_tae_eco1,bench_idle_start_ns,14021.5
dugong_tae_eco1,cell_area_um2,7695.53
dugong_tae_eco1,core_area_um2,19707.5
dugong_tae_eco1,die_area_um2,20965.3
dugong_tae_eco1,excepted_endpoints,358
dugong_tae_eco1,exceptions,12
dugong_tae_eco1,hold_slack_ns,0.002267
dugong_tae_eco1,max_delays_ns,0.941
dugong_tae_eco1,period_ns,0.941
dugong_tae_eco1,power_mw,98.1323
dugong_tae_eco1,setup_slack_ns,0.00674
dugong_tae_eco1,synth_cells,46291
dugong_tae_eco1,timed_endpoints,31355
dugong_tae_eco1,wire_length_um,324525
dugong_tae_eco2,bench_bits_per_cycle,2
dugong_tae_eco2,bench_busy_end_ns,9534.78
dugong_tae_eco2,bench_busy_start_ns,8184.45
dugong_tae_eco2,bench_idle_end_ns,15903.5
dugong_tae_eco2,bench_idle_start_ns,14021.5
dugong_tae_eco2,cell_area_um2,7700.37
dugong_tae_eco2,core_area_um2,19707.5
dugong_tae_eco2,die_area_um2,20965.3
dugong_tae_eco2,excepted_endpoints,358
dugong_tae_eco2,exceptions,12
dugong_tae_eco2,hold_slack_ns,0.00626
dugong_tae_eco2,max_delays_ns,0.941
dugong_tae_eco2,period_ns,0.941
dugong_tae_eco2,power_mw,98.1586
dugong_tae_eco2,setup_slack_ns,0.008135
dugong_tae_eco2,synth_cells,46011
dugong_tae_eco2,timed_endpoints,31357
dugong_tae_eco2,wire_length_um,325165
