name,figure,value
psoct_engine,bench_line_cycles,2560.4
psoct_engine,bench_pixel_cycles,4
psoct_engine,cell_area_um2,1.06431e+06
psoct_engine,core_area_um2,4.57712e+06
psoct_engine,die_area_um2,4.61774e+06
psoct_engine,excepted_endpoints,1286
psoct_engine,exceptions,8
psoct_engine,hold_slack_ns,0.02226
psoct_engine,max_delays_ns,28
psoct_engine,period_ns,8.333
psoct_engine,power_mw,61.8888
psoct_engine,setup_slack_ns,0.30885
psoct_engine,synth_cells,64275
psoct_engine,timed_endpoints,27926
psoct_engine,wire_length_um,3.21207e+06
psoct_engine_150,bench_line_cycles,2560.4
psoct_engine_150,bench_pixel_cycles,4
psoct_engine_150,cell_area_um2,1.17505e+06
psoct_engine_150,core_area_um2,4.57712e+06
psoct_engine_150,die_area_um2,4.61774e+06
psoct_engine_150,excepted_endpoints,1386
psoct_engine_150,exceptions,8
psoct_engine_150,hold_slack_ns,0.108192
psoct_engine_150,max_delays_ns,26
psoct_engine_150,period_ns,6.666
psoct_engine_150,power_mw,79.162
psoct_engine_150,setup_slack_ns,0.057512
psoct_engine_150,synth_cells,70034
psoct_engine_150,timed_endpoints,28391
psoct_engine_150,wire_length_um,3.46562e+06
psoct_engine_150_compact,bench_line_cycles,2560.4
psoct_engine_150_compact,bench_pixel_cycles,4
psoct_engine_150_compact,cell_area_um2,1.16258e+06
psoct_engine_150_compact,core_area_um2,3.65417e+06
psoct_engine_150_compact,die_area_um2,3.69055e+06
psoct_engine_150_compact,excepted_endpoints,1386
psoct_engine_150_compact,exceptions,8
psoct_engine_150_compact,hold_slack_ns,0.103663
psoct_engine_150_compact,max_delays_ns,26
psoct_engine_150_compact,period_ns,6.666
psoct_engine_150_compact,power_mw,78.2271
psoct_engine_150_compact,setup_slack_ns,0.07107
psoct_engine_150_compact,synth_cells,70034
psoct_engine_150_compact,timed_endpoints,28391
psoct_engine_150_compact,wire_length_um,3.38933e+06
psoct_engine_150_deep,bench_line_cycles,5120.8
psoct_engine_150_deep,bench_pixel_cycles,4
psoct_engine_150_deep,cell_area_um2,1.1985e+06
psoct_engine_150_deep,core_area_um2,5.80414e+06
psoct_engine_150_deep,die_area_um2,5.84985e+06
psoct_engine_150_deep,excepted_endpoints,2006
psoct_engine_150_deep,exceptions,18
psoct_engine_150_deep,hold_slack_ns,0.094596
psoct_engine_150_deep,max_delays_ns,26
psoct_engine_150_deep,multicycles,3
psoct_engine_150_deep,period_ns,6.666
psoct_engine_150_deep,power_mw,85.3561
psoct_engine_150_deep,setup_slack_ns,0.072394
psoct_engine_150_deep,synth_cells,70494
psoct_engine_150_deep,timed_endpoints,28581
psoct_engine_150_deep,wire_length_um,3.50072e+06
psoct_engine_150_eco1,bench_line_cycles,2560.4
psoct_engine_150_eco1,bench_pixel_cycles,4
psoct_engine_150_eco1,cell_area_um2,1.16479e+06
psoct_engine_150_eco1,core_area_um2,4.57712e+06
psoct_engine_150_eco1,die_area_um2,4.61774e+06
psoct_engine_150_eco1,excepted_endpoints,1374
psoct_engine_150_eco1,exceptions,10
psoct_engine_150_eco1,hold_slack_ns,0.103804
psoct_engine_150_eco1,max_delays_ns,26
psoct_engine_150_eco1,multicycles,3
psoct_engine_150_eco1,period_ns,6.666
psoct_engine_150_eco1,power_mw,81.0638
psoct_engine_150_eco1,setup_slack_ns,0.037097
psoct_engine_150_eco1,synth_cells,85432
psoct_engine_150_eco1,timed_endpoints,28341
psoct_engine_150_eco1,wire_length_um,3.46407e+06
psoct_engine_150_lp,bench_line_cycles,2560.4
psoct_engine_150_lp,bench_pixel_cycles,4
psoct_engine_150_lp,cell_area_um2,1.17505e+06
psoct_engine_150_lp,core_area_um2,4.57712e+06
psoct_engine_150_lp,die_area_um2,4.61774e+06
psoct_engine_150_lp,excepted_endpoints,1386
psoct_engine_150_lp,exceptions,8
psoct_engine_150_lp,hold_slack_ns,0.108192
psoct_engine_150_lp,max_delays_ns,26
psoct_engine_150_lp,period_ns,6.666
psoct_engine_150_lp,power_mw,79.162
psoct_engine_150_lp,setup_slack_ns,0.057512
psoct_engine_150_lp,synth_cells,70034
psoct_engine_150_lp,timed_endpoints,28391
psoct_engine_150_lp,wire_length_um,3.46562e+06
psoct_engine_eco1,bench_line_cycles,2560.4
psoct_engine_eco1,bench_pixel_cycles,4
psoct_engine_eco1,cell_area_um2,1.06714e+06
psoct_engine_eco1,core_area_um2,4.57712e+06
psoct_engine_eco1,die_area_um2,4.61774e+06
psoct_engine_eco1,excepted_endpoints,1350
psoct_engine_eco1,exceptions,8
psoct_engine_eco1,hold_slack_ns,0.090415
psoct_engine_eco1,max_delays_ns,28
psoct_engine_eco1,period_ns,8.333
psoct_engine_eco1,power_mw,61.9876
psoct_engine_eco1,setup_slack_ns,0.353314
psoct_engine_eco1,synth_cells,64441
psoct_engine_eco1,timed_endpoints,28230
psoct_engine_eco1,wire_length_um,3.25355e+06
