name,figure,value
memc,bench_block_cycles,82
memc,cell_area_um2,1.00907e+06
memc,core_area_um2,3.80724e+06
memc,die_area_um2,3.89701e+06
memc,excepted_endpoints,50
memc,exceptions,12
memc,hold_slack_ns,0.050594
memc,max_delays_ns,10
memc,period_ns,8.333
memc,power_mw,102.057
memc,setup_slack_ns,0.055987
memc,synth_cells,45631
memc,timed_endpoints,35070
memc,wire_length_um,3.81658e+06
