# Sign-off limits of the MEMC block (motion estimator and interpolator) on IHP SG13G2,
# taken from the statement of work. Corners are the kit's defaults: slow_1p08V_125C
# for setup, fast_1p32V_m40C for hold, typ_1p20V_25C for power and drop.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # a ceiling: twice the estimate of about 31,000 cells

[limits]
ir_drop_pct = 2.5                  # static drop on each supply net

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# Clocks: SDC names, equal to the clock ports.
[[timing.clock]]
name = "clk"                       # core clock, 120 MHz
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]      # hold, setup

[[timing.clock]]
name = "pclk"                      # panel clock, 74.25 MHz, asynchronous to clk
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk"                       # scan shift, 25 MHz
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets, functional mode. Delays count from the mean clock arrival at the registers.
[[timing.port]]
name = "s_tile_*"                  # 256-bit AXI4-Stream tile input; ready is an output (65% of the period)
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "vin_*"                     # vector stream in, from DRAM
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "vout_*"                    # vector stream out, to DRAM
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "pix_*"                     # panel stream, on pclk
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

# Throughput: a block takes at most 8 x 64 / LANES + 24 cycles, 88 at 8 lanes.
# The bench prints 'FIGURE block_cycles N' in its workload run.
[[goal]]
figure = "bench_block_cycles"
max = 88

# Outline: a 1.6:1 rectangle at 52% utilization. The routed block at RTL freeze holds 1,980,839 um2 of standard
# cells and memories, so the core is 2,468.64 x 1,543.08 um and the die 2,488.80 x 1,565.82 um (3,897,010 um2).
# The bounds allow about two points of utilization either way.
[[goal]]
figure = "die_area_um2"
min = 3760000
max = 3980000
