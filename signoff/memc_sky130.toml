include = "signoff/memc_sky130.limits.toml"
design = "designs/memc_sky130.json"

[files]
synth = "build/memc_sky130/memc.v"

[[mode]]
name = "func"
sdc = ["constraints/memc_sky130.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
