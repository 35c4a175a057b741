source constraints/memc_common.tcl

# Clock of scan test, shift and capture; it also clocks the panel domain through the clock mux
create_clock -name clk -period 40.0 [memc_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan mode: clk clocks the panel domain, and rst_n bypasses the reset synchronizers. scan_en stays free, so that
# the scan paths, the capture paths and the paths from scan_en to every scan-enable and test-enable pin are timed,
# those of the panel domain's flops behind the clock mux included
set_case_analysis 1 [memc_ports scan_mode]

memc_electrical

# Tester timing, a quarter of the shift period
memc_input_budget clk 10.0 {rst_n scan_en s_tile_tdata* s_tile_tvalid s_tile_tlast vin_data* vin_valid vout_ready pix_ready scan_in*}
memc_output_budget clk 10.0 {s_tile_tready vin_ready vout_data* vout_valid pix_data* pix_valid scan_out*}
