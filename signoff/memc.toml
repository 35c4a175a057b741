include = "signoff/memc.limits.toml"
design = "design.json"

[files]
synth = "build/memc/results/ihp-sg13g2/memc/base/1_2_yosys.v"
odb = "build/memc/results/ihp-sg13g2/memc/base/6_final.odb"
gds = "build/memc/results/ihp-sg13g2/memc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/memc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/memc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the physical flow; the RTL ties scan_out low"

# Drivers and loads of every port, and the tester's budget in shift
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
