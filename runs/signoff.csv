name,figure,value
fenite_ric,bench_bist_cycles,15391
fenite_ric,bench_bist_end_ns,901576
fenite_ric,bench_bist_start_ns,773415
fenite_ric,bench_lanes,1
fenite_ric,bench_line_symbol_cycles,4217
fenite_ric,cell_area_um2,903549
fenite_ric,core_area_um2,2.59584e+06
fenite_ric,die_area_um2,2.64278e+06
fenite_ric,excepted_endpoints,4808
fenite_ric,exceptions,16
fenite_ric,hold_slack_ns,0.095847
fenite_ric,line_symbol_overhead_cycles,2169
fenite_ric,max_delays_ns,38
fenite_ric,period_ns,8.333
fenite_ric,power_mw,30.9794
fenite_ric,setup_slack_ns,0.59573
fenite_ric,synth_cells,41924
fenite_ric,timed_endpoints,34394
fenite_ric,wire_length_um,3.21219e+06
fenite_ric-eco,bench_bist_cycles,15391
fenite_ric-eco,bench_bist_end_ns,901576
fenite_ric-eco,bench_bist_start_ns,773415
fenite_ric-eco,bench_lanes,1
fenite_ric-eco,bench_line_symbol_cycles,4217
fenite_ric-eco,cell_area_um2,919438
fenite_ric-eco,core_area_um2,2.59584e+06
fenite_ric-eco,die_area_um2,2.64278e+06
fenite_ric-eco,excepted_endpoints,5012
fenite_ric-eco,exceptions,16
fenite_ric-eco,hold_slack_ns,0.068157
fenite_ric-eco,line_symbol_overhead_cycles,2169
fenite_ric-eco,max_delays_ns,38
fenite_ric-eco,period_ns,8.333
fenite_ric-eco,power_mw,32.0512
fenite_ric-eco,setup_slack_ns,0.01848
fenite_ric-eco,synth_cells,43459
fenite_ric-eco,timed_endpoints,34424
fenite_ric-eco,wire_length_um,4.11031e+06
fenite_ric_dual_lane,bench_bist_cycles,15391
fenite_ric_dual_lane,bench_bist_end_ns,882900
fenite_ric_dual_lane,bench_bist_start_ns,754738
fenite_ric_dual_lane,bench_lanes,2
fenite_ric_dual_lane,bench_line_symbol_cycles,3194
fenite_ric_dual_lane,cell_area_um2,1.05919e+06
fenite_ric_dual_lane,core_area_um2,3.1631e+06
fenite_ric_dual_lane,die_area_um2,3.21489e+06
fenite_ric_dual_lane,excepted_endpoints,5060
fenite_ric_dual_lane,exceptions,16
fenite_ric_dual_lane,hold_slack_ns,0.098382
fenite_ric_dual_lane,line_symbol_overhead_cycles,2170
fenite_ric_dual_lane,max_delays_ns,38
fenite_ric_dual_lane,period_ns,8.333
fenite_ric_dual_lane,power_mw,37.1085
fenite_ric_dual_lane,setup_slack_ns,0.623741
fenite_ric_dual_lane,synth_cells,53091
fenite_ric_dual_lane,timed_endpoints,38289
fenite_ric_dual_lane,wire_length_um,3.44774e+06
fenite_ric_dual_lane-eco,bench_bist_cycles,15391
fenite_ric_dual_lane-eco,bench_bist_end_ns,882900
fenite_ric_dual_lane-eco,bench_bist_start_ns,754738
fenite_ric_dual_lane-eco,bench_lanes,2
fenite_ric_dual_lane-eco,bench_line_symbol_cycles,3194
fenite_ric_dual_lane-eco,cell_area_um2,1.06965e+06
fenite_ric_dual_lane-eco,core_area_um2,3.1631e+06
fenite_ric_dual_lane-eco,die_area_um2,3.21489e+06
fenite_ric_dual_lane-eco,excepted_endpoints,5128
fenite_ric_dual_lane-eco,exceptions,16
fenite_ric_dual_lane-eco,hold_slack_ns,0.069407
fenite_ric_dual_lane-eco,line_symbol_overhead_cycles,2170
fenite_ric_dual_lane-eco,max_delays_ns,38
fenite_ric_dual_lane-eco,period_ns,8.333
fenite_ric_dual_lane-eco,power_mw,23.0701
fenite_ric_dual_lane-eco,setup_slack_ns,0.828179
fenite_ric_dual_lane-eco,synth_cells,51341
fenite_ric_dual_lane-eco,timed_endpoints,38461
fenite_ric_dual_lane-eco,wire_length_um,3.39074e+06
fenite_ric_dual_lane-low_power,bench_bist_cycles,15391
fenite_ric_dual_lane-low_power,bench_bist_end_ns,882900
fenite_ric_dual_lane-low_power,bench_bist_start_ns,754738
fenite_ric_dual_lane-low_power,bench_lanes,2
fenite_ric_dual_lane-low_power,bench_line_symbol_cycles,3194
fenite_ric_dual_lane-low_power,cell_area_um2,1.03901e+06
fenite_ric_dual_lane-low_power,core_area_um2,3.1631e+06
fenite_ric_dual_lane-low_power,die_area_um2,3.21489e+06
fenite_ric_dual_lane-low_power,excepted_endpoints,5088
fenite_ric_dual_lane-low_power,exceptions,16
fenite_ric_dual_lane-low_power,hold_slack_ns,0.07917
fenite_ric_dual_lane-low_power,line_symbol_overhead_cycles,2170
fenite_ric_dual_lane-low_power,max_delays_ns,38
fenite_ric_dual_lane-low_power,period_ns,8.333
fenite_ric_dual_lane-low_power,power_mw,23.1851
fenite_ric_dual_lane-low_power,setup_slack_ns,0.753848
fenite_ric_dual_lane-low_power,synth_cells,51255
fenite_ric_dual_lane-low_power,timed_endpoints,38381
fenite_ric_dual_lane-low_power,wire_length_um,3.3684e+06
fenite_ric_dual_lane-spares,bench_bist_cycles,15391
fenite_ric_dual_lane-spares,bench_bist_end_ns,882900
fenite_ric_dual_lane-spares,bench_bist_start_ns,754738
fenite_ric_dual_lane-spares,bench_lanes,2
fenite_ric_dual_lane-spares,bench_line_symbol_cycles,3194
fenite_ric_dual_lane-spares,cell_area_um2,1.07703e+06
fenite_ric_dual_lane-spares,core_area_um2,3.1631e+06
fenite_ric_dual_lane-spares,die_area_um2,3.21489e+06
fenite_ric_dual_lane-spares,excepted_endpoints,4994
fenite_ric_dual_lane-spares,exceptions,16
fenite_ric_dual_lane-spares,hold_slack_ns,0.075274
fenite_ric_dual_lane-spares,line_symbol_overhead_cycles,2170
fenite_ric_dual_lane-spares,max_delays_ns,38
fenite_ric_dual_lane-spares,period_ns,8.333
fenite_ric_dual_lane-spares,power_mw,23.1293
fenite_ric_dual_lane-spares,setup_slack_ns,0.50564
fenite_ric_dual_lane-spares,synth_cells,51709
fenite_ric_dual_lane-spares,timed_endpoints,38466
fenite_ric_dual_lane-spares,wire_length_um,3.39017e+06
