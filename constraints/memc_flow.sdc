source constraints/memc_func.sdc

# The flow leaves scan enable free, so that it also repairs hold on the scan paths
unset_case_analysis [memc_ports scan_en]
memc_input_budget clk 4.0 scan_en
