name,figure,value
rfu,bench_cycles_per_block,4.95
rfu,bench_cycles_per_block_split4,5
rfu,bench_cycles_per_block_split8,5.3
rfu,cell_area_um2,18915.2
rfu,core_area_um2,50193.3
rfu,die_area_um2,52203.5
rfu,excepted_endpoints,64
rfu,exceptions,14
rfu,hold_slack_ns,0.002579
rfu,max_delays_ns,0.833
rfu,period_ns,0.833
rfu,power_mw,161.735
rfu,setup_slack_ns,-0.023846
rfu,synth_cells,101940
rfu,timed_endpoints,112300
rfu,wire_length_um,1.34753e+06
