name,figure,value
me_engine,bench_cycles,4132
me_engine,bench_measure_from_ns,1159.2
me_engine,bench_measure_to_ns,1958.9
me_engine,bench_row_change_cycles,482
me_engine,bench_scores_per_32_cycles,96
me_engine,cell_area_um2,8347.41
me_engine,core_area_um2,21070.1
me_engine,die_area_um2,21403.9
me_engine,excepted_endpoints,0
me_engine,exceptions,4
me_engine,hold_slack_ns,0.013239
me_engine,period_ns,0.714
me_engine,power_mw,74.6898
me_engine,setup_slack_ns,0.023002
me_engine,synth_cells,38664
me_engine,timed_endpoints,44698
me_engine,wire_length_um,365424
