include = ["signoff/memc.limits.toml", "signoff/memc_feed_points.toml"]
# Release 1.3: the block's sources in the tree (rtl/, tb/, design.json) laid out by flow variant v12 (flow/v12.mk,
# flow/ihp/config_v12.mk, flow/ihp/v12): release 1.0's floorplan and pins, shared tie cells, a clock tree sized for
# its loads, spare cells, and repair rounds on the routed database.
design = "design.json"
# A flat block of 45,000 cells: every tool gets twice its time
patience = 2

[vars]
variant = "eco"

[files]
# the flow's synthesis of the sources, before scan, tie sharing, spare cells and the tree
synth = "build/v12/results/ihp-sg13g2/memc/base/1_2_yosys.v"
odb = "build/v12/results/ihp-sg13g2/memc/$variant/6_final.odb"
gds = "build/v12/results/ihp-sg13g2/memc/$variant/6_final.gds"

# A drop-in for release 1.1: the chip sees the same outline, ports, pin shapes and pin order, and the same TopMetal1
# supply straps as release 1.1. The flow places the pins from the list written from release 1.0's routed database,
# which release 1.1 keeps (flow/ihp/v12/pins_release10.tcl), and builds the same outline and grid; the start is the
# run's own placed database, so that nothing after placement moves what the chip connects to.
[frozen]
start = "build/v12/results/ihp-sg13g2/memc/base/3_place.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "release 1.3 replaces release 1.1 in the chip: only what the chip connects to is kept, as placed from release 1.0's pin list"

# Targets against release 1.1, on the workload, corner and activity of its sign-off (102.06 mW and 1,009,086 um2 of
# standard cells in run r5, s9). The clock network's own target (at most 60% of release 1.1's) is the project's
# check scripts/measure_power.py on this run's power report.
[[goal]]
figure = "power_mw"
max = 90.0

[[goal]]
figure = "cell_area_um2"
max = 940000

# The chip's clock tree is balanced to the block's clock arrival: the mean arrival of each clock at its registers in
# the functional mode stays within 0.15 ns of release 1.1's at every corner (sign-off s9: clk 2.330 / 1.486 / 1.025
# ns, pclk 0.952 / 0.605 / 0.406 ns at slow / typical / fast)
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
min = 2.180
max = 2.480

[[goal]]
figure = "clock_arrival_clk_func_typ_1p20V_25C_ns"
min = 1.336
max = 1.636

[[goal]]
figure = "clock_arrival_clk_func_fast_1p32V_m40C_ns"
min = 0.875
max = 1.175

[[goal]]
figure = "clock_arrival_pclk_func_slow_1p08V_125C_ns"
min = 0.802
max = 1.102

[[goal]]
figure = "clock_arrival_pclk_func_typ_1p20V_25C_ns"
min = 0.455
max = 0.755

[[goal]]
figure = "clock_arrival_pclk_func_fast_1p32V_m40C_ns"
min = 0.256
max = 0.556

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

# Lockup latch that the scan stitching puts ahead of the panel-domain segment
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the clk-domain part of the last scan chain and its panel-domain segment: transparent while clk is low, it holds the shifted bit for half a cycle, so that the panel flops, clocked through the clock mux in shift, take it safely"

[[allow]]
what = "constant_output"
names = ["vout_data[52]", "vout_data[53]", "vout_data[54]", "vout_data[55]", "vout_data[56]", "vout_data[57]", "vout_data[58]", "vout_data[59]", "vout_data[60]", "vout_data[61]", "vout_data[62]", "vout_data[63]"]
reason = "bits 63 to 52 of a vector word are zero by the specification"

[[allow]]
what = "unread_input"
names = [
    "vin_data[12]", "vin_data[13]", "vin_data[14]", "vin_data[15]", "vin_data[16]", "vin_data[17]", "vin_data[18]", "vin_data[19]",
    "vin_data[20]", "vin_data[21]", "vin_data[22]", "vin_data[23]", "vin_data[24]", "vin_data[25]", "vin_data[38]", "vin_data[39]",
    "vin_data[40]", "vin_data[41]", "vin_data[42]", "vin_data[43]", "vin_data[44]", "vin_data[45]", "vin_data[46]", "vin_data[47]",
    "vin_data[48]", "vin_data[49]", "vin_data[50]", "vin_data[51]", "vin_data[52]", "vin_data[53]", "vin_data[54]", "vin_data[55]",
    "vin_data[56]", "vin_data[57]", "vin_data[58]", "vin_data[59]", "vin_data[60]", "vin_data[61]", "vin_data[62]", "vin_data[63]",
]
reason = "only the vectors of vin_ are read: its SAD fields (bits 25 to 12 and 51 to 38) and bits 63 to 52 are ignored by the specification"

# Panel FIFO pointers across the clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_pfifo.read_gray", "u_pfifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing at a time, each bit through a two-flop synchronizer"

# Reset release in each clock domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.u_stage1", "u_rst_core.u_stage2", "u_rst_pix.u_stage1", "u_rst_pix.u_stage2"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed, so that the reset is controlled from the pin, and the tester holds it inactive in shift and capture"

# The kit's main DRC rules; the extra ones are left out, as at a release of over 10,000 cells, since on this die
# they take over an hour
[decks]
extra_rules = false

# Drivers and loads of every port, and the tester's budget in scan mode (shift and capture, scan_en included)
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in the functional mode, as the SDC budgets them: half the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
