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
memc_eco1,bench_block_cycles,82
memc_eco1,cell_area_um2,1.00909e+06
memc_eco1,core_area_um2,3.80724e+06
memc_eco1,die_area_um2,3.89701e+06
memc_eco1,excepted_endpoints,50
memc_eco1,exceptions,12
memc_eco1,hold_slack_ns,0.049737
memc_eco1,max_delays_ns,10
memc_eco1,period_ns,8.333
memc_eco1,power_mw,102.057
memc_eco1,setup_slack_ns,0.056221
memc_eco1,synth_cells,45631
memc_eco1,timed_endpoints,35070
memc_eco1,wire_length_um,3.81662e+06
memc_v12,bench_block_cycles,82
memc_v12,cell_area_um2,922608
memc_v12,core_area_um2,3.80724e+06
memc_v12,die_area_um2,3.89701e+06
memc_v12,excepted_endpoints,50
memc_v12,exceptions,12
memc_v12,hold_slack_ns,0.050211
memc_v12,max_delays_ns,10
memc_v12,period_ns,8.333
memc_v12,power_mw,86.2054
memc_v12,setup_slack_ns,0.059042
memc_v12,synth_cells,45631
memc_v12,timed_endpoints,35472
memc_v12,wire_length_um,3.84133e+06
memc_v13,bench_block_cycles,82
memc_v13,cell_area_um2,917085
memc_v13,core_area_um2,3.80724e+06
memc_v13,die_area_um2,3.89701e+06
memc_v13,excepted_endpoints,50
memc_v13,exceptions,11
memc_v13,hold_slack_ns,0.050481
memc_v13,max_delays_ns,10
memc_v13,period_ns,8.333
memc_v13,power_mw,86.564
memc_v13,setup_slack_ns,0.139632
memc_v13,synth_cells,46389
memc_v13,timed_endpoints,43742
memc_v13,wire_length_um,3.90992e+06
