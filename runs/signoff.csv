name,figure,value
swe_radon,bench_process_cycles,16419
swe_radon,cell_area_um2,354385
swe_radon,core_area_um2,6.04904e+06
swe_radon,die_area_um2,6.14882e+06
swe_radon,excepted_endpoints,312
swe_radon,exceptions,8
swe_radon,hold_slack_ns,0.099369
swe_radon,max_delays_ns,12
swe_radon,period_ns,12
swe_radon,power_mw,122.592
swe_radon,setup_slack_ns,1.32915
swe_radon,synth_cells,21282
swe_radon,timed_endpoints,32259
swe_radon,wire_length_um,1.81366e+06
swe_radon-eco1,bench_process_cycles,16419
swe_radon-eco1,cell_area_um2,354446
swe_radon-eco1,core_area_um2,6.04904e+06
swe_radon-eco1,die_area_um2,6.14882e+06
swe_radon-eco1,eco_changed_pct,0.34131
swe_radon-eco1,excepted_endpoints,312
swe_radon-eco1,exceptions,8
swe_radon-eco1,hold_slack_ns,0.09936
swe_radon-eco1,max_delays_ns,12
swe_radon-eco1,period_ns,12
swe_radon-eco1,power_mw,122.641
swe_radon-eco1,setup_slack_ns,1.32915
swe_radon-eco1,synth_cells,21143
swe_radon-eco1,timed_endpoints,32259
swe_radon-eco1,wire_length_um,1.81744e+06
swe_radon-eco2,bench_process_cycles,16419
swe_radon-eco2,cell_area_um2,354576
swe_radon-eco2,core_area_um2,6.04904e+06
swe_radon-eco2,die_area_um2,6.14882e+06
swe_radon-eco2,eco_changed_pct,0.376485
swe_radon-eco2,excepted_endpoints,314
swe_radon-eco2,exceptions,8
swe_radon-eco2,hold_slack_ns,0.099372
swe_radon-eco2,max_delays_ns,12
swe_radon-eco2,period_ns,12
swe_radon-eco2,power_mw,122.646
swe_radon-eco2,setup_slack_ns,1.32915
swe_radon-eco2,synth_cells,21152
swe_radon-eco2,timed_endpoints,32267
swe_radon-eco2,wire_length_um,1.8206e+06
swe_radon_100,bench_process_cycles,16419
swe_radon_100,cell_area_um2,364124
swe_radon_100,core_area_um2,6.04904e+06
swe_radon_100,die_area_um2,6.14882e+06
swe_radon_100,excepted_endpoints,314
swe_radon_100,exceptions,8
swe_radon_100,hold_slack_ns,0.054573
swe_radon_100,max_delays_ns,10
swe_radon_100,period_ns,10
swe_radon_100,power_mw,148.855
swe_radon_100,setup_slack_ns,0.882763
swe_radon_100,synth_cells,22083
swe_radon_100,timed_endpoints,32260
swe_radon_100,wire_length_um,1.86096e+06
swe_radon_compact,bench_process_cycles,16419
swe_radon_compact,cell_area_um2,384095
swe_radon_compact,core_area_um2,4.11048e+06
swe_radon_compact,die_area_um2,4.19313e+06
swe_radon_compact,excepted_endpoints,312
swe_radon_compact,exceptions,8
swe_radon_compact,hold_slack_ns,0.023734
swe_radon_compact,max_delays_ns,12
swe_radon_compact,period_ns,12
swe_radon_compact,power_mw,123.824
swe_radon_compact,setup_slack_ns,1.04098
swe_radon_compact,synth_cells,21282
swe_radon_compact,timed_endpoints,32375
swe_radon_compact,wire_length_um,1.98049e+06
swe_radon_compact-eco1,bench_process_cycles,16419
swe_radon_compact-eco1,cell_area_um2,384095
swe_radon_compact-eco1,core_area_um2,4.11048e+06
swe_radon_compact-eco1,die_area_um2,4.19313e+06
swe_radon_compact-eco1,eco_cells_changed,0
swe_radon_compact-eco1,excepted_endpoints,312
swe_radon_compact-eco1,exceptions,8
swe_radon_compact-eco1,hold_slack_ns,0.023734
swe_radon_compact-eco1,max_delays_ns,12
swe_radon_compact-eco1,period_ns,12
swe_radon_compact-eco1,power_mw,123.83
swe_radon_compact-eco1,setup_slack_ns,1.04098
swe_radon_compact-eco1,synth_cells,21143
swe_radon_compact-eco1,timed_endpoints,32375
swe_radon_compact-eco1,wire_length_um,1.98082e+06
swe_radon_lp,bench_process_cycles,16419
swe_radon_lp,cell_area_um2,372875
swe_radon_lp,core_area_um2,6.04904e+06
swe_radon_lp,die_area_um2,6.14882e+06
swe_radon_lp,excepted_endpoints,396
swe_radon_lp,exceptions,8
swe_radon_lp,hold_slack_ns,0.090922
swe_radon_lp,max_delays_ns,12
swe_radon_lp,period_ns,12
swe_radon_lp,power_mw,110.156
swe_radon_lp,setup_slack_ns,1.2954
swe_radon_lp,synth_cells,22350
swe_radon_lp,timed_endpoints,34291
swe_radon_lp,wire_length_um,1.93099e+06
swe_radon_compact-eco2,bench_process_cycles,16419
swe_radon_compact-eco2,cell_area_um2,384095
swe_radon_compact-eco2,core_area_um2,4.11048e+06
swe_radon_compact-eco2,die_area_um2,4.19313e+06
swe_radon_compact-eco2,eco_cells_changed,0
swe_radon_compact-eco2,excepted_endpoints,314
swe_radon_compact-eco2,exceptions,8
swe_radon_compact-eco2,hold_slack_ns,0.023664
swe_radon_compact-eco2,max_delays_ns,12
swe_radon_compact-eco2,period_ns,12
swe_radon_compact-eco2,power_mw,123.833
swe_radon_compact-eco2,setup_slack_ns,0.859699
swe_radon_compact-eco2,synth_cells,21152
swe_radon_compact-eco2,timed_endpoints,32381
swe_radon_compact-eco2,wire_length_um,1.98403e+06
swe_radon_x2,cell_area_um2,562344
swe_radon_x2,core_area_um2,7.83215e+06
swe_radon_x2,die_area_um2,7.94597e+06
swe_radon_x2,excepted_endpoints,410
swe_radon_x2,exceptions,8
swe_radon_x2,hold_slack_ns,0.044667
swe_radon_x2,max_delays_ns,12
swe_radon_x2,period_ns,12
swe_radon_x2,setup_slack_ns,0.588371
swe_radon_x2,synth_cells,34755
swe_radon_x2,timed_endpoints,46059
swe_radon_x2,wire_length_um,3.10753e+06
