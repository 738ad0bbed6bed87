name,figure,value
me_engine,bench_cycles,4132
me_engine,bench_measure_from_ns,1159.2
me_engine,bench_measure_to_ns,1958.9
me_engine,bench_row_change_cycles,482
me_engine,bench_scores_per_32_cycles,96
me_engine,cell_area_um2,7793.87
me_engine,core_area_um2,21070.1
me_engine,die_area_um2,21403.9
me_engine,excepted_endpoints,0
me_engine,exceptions,4
me_engine,hold_slack_ns,0.008803
me_engine,period_ns,0.714
me_engine,power_mw,73.87
me_engine,setup_slack_ns,0.011012
me_engine,synth_cells,41981
me_engine,timed_endpoints,44810
me_engine,wire_length_um,350711
me_engine_metal,bench_cycles,4132
me_engine_metal,bench_measure_from_ns,1159.2
me_engine_metal,bench_measure_to_ns,1958.9
me_engine_metal,bench_row_change_cycles,482
me_engine_metal,bench_scores_per_32_cycles,96
me_engine_metal,cell_area_um2,7793.87
me_engine_metal,core_area_um2,21070.1
me_engine_metal,die_area_um2,21403.9
me_engine_metal,excepted_endpoints,0
me_engine_metal,exceptions,4
me_engine_metal,hold_slack_ns,0.008774
me_engine_metal,period_ns,0.714
me_engine_metal,power_mw,73.8707
me_engine_metal,setup_slack_ns,0.011009
me_engine_metal,synth_cells,41983
me_engine_metal,timed_endpoints,44810
me_engine_metal,wire_length_um,350828
me_top,bench_cycles,4132
me_top,bench_measure_from_ns,1159.2
me_top,bench_measure_to_ns,1958.9
me_top,bench_row_change_cycles,482
me_top,bench_scores_per_32_cycles,96
me_top,cell_area_um2,7128.38
me_top,core_area_um2,264268
me_top,die_area_um2,269859
me_top,excepted_endpoints,484
me_top,exceptions,14
me_top,hold_slack_ns,0.001961
me_top,max_delays_ns,30.714
me_top,period_ns,0.714
me_top,power_mw,619.657
me_top,setup_slack_ns,0.003634
me_top,synth_cells,29476
me_top,timed_endpoints,39828
me_top,wire_length_um,979231
me_top_eco,bench_cycles,4132
me_top_eco,bench_measure_from_ns,1159.2
me_top_eco,bench_measure_to_ns,1958.9
me_top_eco,bench_row_change_cycles,482
me_top_eco,bench_scores_per_32_cycles,96
me_top_eco,cell_area_um2,7128.22
me_top_eco,cells_disturbed,309
me_top_eco,core_area_um2,264268
me_top_eco,die_area_um2,269859
me_top_eco,excepted_endpoints,484
me_top_eco,exceptions,14
me_top_eco,hold_slack_ns,0.001705
me_top_eco,max_delays_ns,30.714
me_top_eco,period_ns,0.714
me_top_eco,power_mw,619.659
me_top_eco,setup_slack_ns,0.005133
me_top_eco,synth_cells,29476
me_top_eco,timed_endpoints,39828
me_top_eco,wire_length_um,985755
