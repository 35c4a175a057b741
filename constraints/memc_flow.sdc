source constraints/memc_func.sdc

# The flow leaves scan enable free, so that it also repairs hold on the scan paths
unset_case_analysis [memc_ports scan_en]
memc_input_budget clk 4.0 scan_en

# scan_en switches only in scan mode, whose clock has 40 ns; its fanout tree gets that much of setup here. The
# allowance is the flow's alone: sign-off mode func holds scan_en at 0, and mode shift leaves it free and times
# these paths in full at its 40 ns period, with the tester's 10 ns
set_multicycle_path -setup 4 -from [memc_ports scan_en]
set_multicycle_path -hold 3 -from [memc_ports scan_en]
# Here pclk clocks the panel domain, and scan_en has no timing relation to it: in scan mode clk clocks that domain
# through the clock mux, and mode shift times those paths; the flow repairs their hold after the tree and in the
# last repair round, with the constraints of mode shift
set_false_path -from [memc_ports scan_en] -to [get_clocks pclk]
