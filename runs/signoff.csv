name,figure,value
rfu,bench_cycles_per_block,4.95
rfu,cell_area_um2,19531.3
rfu,core_area_um2,50194.4
rfu,die_area_um2,52202.5
rfu,excepted_endpoints,56
rfu,exceptions,14
rfu,hold_slack_ns,-0.005089
rfu,max_delays_ns,0.833
rfu,period_ns,0.833
rfu,power_mw,166.744
rfu,setup_slack_ns,-0.071229
rfu,synth_cells,101515
rfu,timed_endpoints,110240
rfu,wire_length_um,1.29793e+06
