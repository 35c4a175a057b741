source constraints/memc_func.sdc

# The flow leaves scan enable free, so that it also repairs hold on the scan paths
unset_case_analysis [memc_ports scan_en]
memc_input_budget clk 4.0 scan_en

# scan_en switches only in shift, whose clock has 40 ns; its fanout tree gets that much of setup here. The
# allowance is the flow's alone: sign-off mode func holds scan_en at 0, and mode shift times these paths in full
# at its 40 ns period
set_multicycle_path -setup 4 -from [memc_ports scan_en]
set_multicycle_path -hold 3 -from [memc_ports scan_en]
# In shift, clk also clocks the panel domain; here pclk does, so scan_en has no timing relation to it
set_false_path -from [memc_ports scan_en] -to [get_clocks pclk]
