# Sign-off limits of the sky130 reference build of the MEMC block, which is synthesized only: the limits of
# the IHP SG13G2 build at the reference's 85 MHz core clock. Corners are the kit's defaults.

kind = "block"
kit = "sky130hd"
cells = 62000                      # a ceiling: twice the estimate of about 31,000 cells, as on IHP SG13G2

# Clocks: SDC names, equal to the clock ports; uncertainties as on IHP SG13G2
[[timing.clock]]
name = "clk"                       # core clock, 85 MHz
modes = ["func"]
period_ns = 11.765
uncertainty_ns = [0.05, 0.25]      # hold, setup

[[timing.clock]]
name = "pclk"                      # panel clock, 74.25 MHz, asynchronous to clk
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.40]

# Port budgets, functional mode, as shares of their clock's period. Delays count from the mean clock arrival
# at the registers.
[[timing.port]]
name = "s_tile_*"                  # 256-bit AXI4-Stream tile input; ready is an output (7.65 ns)
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = "vin_*"                     # vector stream in, from DRAM (5.3 ns)
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "vout_*"                    # vector stream out, to DRAM (5.3 ns)
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "pix_*"                     # panel stream, on pclk (5.4 ns)
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Throughput: a block takes at most 8 x 64 / LANES + 24 cycles, 88 at 8 lanes.
# The bench prints 'FIGURE block_cycles N' in its workload run.
[[goal]]
figure = "bench_block_cycles"
max = 88
