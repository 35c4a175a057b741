name,figure,value
memc,bench_block_cycles,82
memc,cell_area_um2,995155
memc,core_area_um2,3.51284e+06
memc,die_area_um2,3.59694e+06
memc,excepted_endpoints,50
memc,exceptions,12
memc,hold_slack_ns,0.033377
memc,max_delays_ns,10
memc,period_ns,8.333
memc,power_mw,101.743
memc,setup_slack_ns,-0.387219
memc,synth_cells,45631
memc,timed_endpoints,35070
memc,wire_length_um,3.71906e+06
