# Scan flops in place of the plain ones, for eight chains stitched later; scan_replace must run before the
# power grid, after which it crashes on this kit
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# The swap drops the replaced flops' pins from the path exceptions: read the constraints again
source $::env(MEMC_FLOW_SDC)
