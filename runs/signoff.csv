name,figure,value
psoct_engine,bench_line_cycles,2560.4
psoct_engine,bench_pixel_cycles,4
psoct_engine,cell_area_um2,1.13865e+06
psoct_engine,core_area_um2,4.80662e+06
psoct_engine,die_area_um2,4.84824e+06
psoct_engine,excepted_endpoints,1302
psoct_engine,exceptions,8
psoct_engine,hold_slack_ns,0.070293
psoct_engine,max_delays_ns,28
psoct_engine,period_ns,8.333
psoct_engine,power_mw,78.5475
psoct_engine,setup_slack_ns,0.391775
psoct_engine,synth_cells,75366
psoct_engine,timed_endpoints,27927
psoct_engine,wire_length_um,3.37729e+06
