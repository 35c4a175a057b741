source constraints/memc_common.tcl

# Clocks
create_clock -name clk -period 8.333 [memc_ports clk]
create_clock -name pclk -period 13.468 [memc_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.40 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Functional mode: no scan shift
set_case_analysis 0 [memc_ports scan_en]
# Functional mode: pclk clocks the panel domain, and reset passes through its synchronizers
set_case_analysis 0 [memc_ports scan_mode]

memc_electrical

# Tile stream
memc_input_budget clk 5.4 {s_tile_tdata* s_tile_tvalid s_tile_tlast}
memc_output_budget clk 5.4 s_tile_tready

# Vector streams
memc_input_budget clk 3.75 {vin_data* vin_valid vout_ready}
memc_output_budget clk 3.75 {vin_ready vout_data* vout_valid}

# Panel stream
memc_input_budget pclk 5.4 pix_ready
memc_output_budget pclk 5.4 {pix_data* pix_valid}

# Scan ports, half the core period; the last chain ends in the panel domain, so its output counts from pclk here
memc_input_budget clk 4.0 scan_in*
memc_output_budget clk 4.0 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
memc_output_budget pclk 4.0 {scan_out[7]}

# rst_n is asynchronous and reaches only the reset synchronizers, whose two stages settle its release;
# the bound keeps its wire short
set_max_delay -ignore_clock_latency 4.0 -from [memc_ports rst_n]
# rst_n has no clock, so its hold check against either clock means nothing
set_false_path -hold -from [memc_ports rst_n]

# Write pointer of the panel FIFO into the pclk domain: Gray coded, so one bit changes at a time, and resolved
# by a two-flop synchronizer; the bound keeps the bits' skew under a core clock period
set_max_delay -ignore_clock_latency 6.0 -to [memc_pins *g_write_sync*u_stage1/D]
# Write pointer of the panel FIFO: clk and pclk are asynchronous, so there is no hold relation
set_false_path -hold -to [memc_pins *g_write_sync*u_stage1/D]

# Read pointer of the panel FIFO into the clk domain: Gray coded and resolved by a two-flop synchronizer;
# the bound keeps the bits' skew under a core clock period
set_max_delay -ignore_clock_latency 6.0 -to [memc_pins *g_read_sync*u_stage1/D]
# Read pointer of the panel FIFO: pclk and clk are asynchronous, so there is no hold relation
set_false_path -hold -to [memc_pins *g_read_sync*u_stage1/D]

# Scan path into the panel domain through the lockup latch: scan_en holds it off in this mode, where clk and pclk
# are asynchronous; the bound keeps its wire short. The latch exists once the chains are stitched.
set memc_lockup [get_pins -quiet scan_lockup/Q]
if {[llength $memc_lockup] > 0} {
    set_max_delay -ignore_clock_latency 6.0 -through $memc_lockup
    # No hold relation between the asynchronous clocks on that path
    set_false_path -hold -through $memc_lockup
}
