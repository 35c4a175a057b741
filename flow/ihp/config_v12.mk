# OpenROAD-flow-scripts settings of release 1.2: a new layout of release 1.1's sources on release 1.0's floorplan,
# with shared tie cells, a clock tree sized for its loads and spare cells. Everything not set here is release 1.0's
# (flow/ihp/config.mk); release 1.2's own hooks are in flow/ihp/v12.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
MEMC_V12 = $(MEMC_FLOW)/v12

# Pins: every signal port where release 1.0's routed database has it (release 1.1 keeps them), placed ahead of global
# placement over what the flow's pin placer chose (its placer stops with an abort when every pin is fixed before it)
export PRE_GLOBAL_PLACE_TCL = $(MEMC_V12)/pins.tcl

# After global placement: fences as in release 1.0, spare cells, the scan chains of release 1.0 (the spare flops
# in them), then shared tie cells
export POST_GLOBAL_PLACE_TCL = $(MEMC_V12)/post_global_place.tcl
# A tie cell drives at most 8 tied pins (the kit's fanout limit), all within 30 um of the group's first pin in x
# and in y
export MEMC_TIE_LOADS = 8
# The memories' halo, for the hooks after global placement (the flow drops MACRO_PLACE_HALO from that stage)
export MEMC_MACRO_HALO = $(MACRO_PLACE_HALO)
export MEMC_TIE_REACH = 30
# Spare cell groups on a grid of at most 145 um pitch, so that every standard-cell place lies within 150 um of one
# (at 150 um pitch one place at the west edge lay 150.4 um from a group)
export MEMC_SPARE_PITCH = 145
# Row places still farther than this from every group (near memories) get a group of their own; sign-off's own
# check (scripts/check_spares.tcl) allows 150 um after legalization
export MEMC_SPARE_REACH = 135

# After the tree: its buffers sized for their loads, to this slew at the slow corner, then release 1.0's steps. The
# tree builder itself is run as in release 1.0, where it chose sg13g2_buf_16 for every buffer. On release 1.0's
# tree, sizing to 0.13 ns gave 1,139 sg13g2_buf_2, 738 sg13g2_buf_4 and 3 sg13g2_buf_8 for 1,880 buffers and took
# the mean clock arrival at the slow corner from 2.77 to 1.82 ns (the smaller buffers load the nets above them
# less). The clock-pin slew step of release 1.0's works at the slow corner to MEMC_CLOCK_SLEW_TARGET_SLOW, about
# 0.12 ns at typical (sign-off allows 0.15 ns at typical; the repair rounds keep MEMC_CLOCK_SLEW_TARGET, 0.135 ns at
# typical).
export POST_CTS_TCL = $(MEMC_V12)/post_cts.tcl
export MEMC_CLOCK_SIZE_SLEW = 0.13
export MEMC_CLOCK_SIZE_UPPER_MIN = sg13g2_buf_8
# Buffers at the clock ports bring each clock's mean arrival at the slow corner, as the sizing step estimates it from
# placement, up to this (ns), within the tolerance. Release 1.1's signed-off arrivals are clk 2.330 and pclk 0.952 ns
# (sign-off s9); in trial t8 the step's estimate read clk 0.296 ns and pclk 0.055 ns later than sign-off s10 did
# after extraction (2.874 against 2.578, 1.025 against 0.970), so the targets are release 1.1's plus those.
export MEMC_CLOCK_ROOT_BUFFER = sg13g2_buf_8
export MEMC_CLOCK_ARRIVAL_SLOW = clk 2.63 pclk 1.01
export MEMC_CLOCK_ARRIVAL_TOLERANCE = 0.03
# The tree builder's buffer distance. In trial t8 (100 um, as in release 1.0) a register's clock came through 13
# sg13g2_buf_8 above its leaf, 8 of them driving one buffer each about 100 um on (0.12 to 0.13 ns apiece at the slow
# corner), and clk's mean arrival was 0.248 ns later than release 1.1's (sign-off s10). At 200 um a trunk buffer
# drives about twice the wire, well within the sizing's slew target, with about half the buffers in a row.
export CTS_BUF_DISTANCE = 200
# Spare flops: held apart from the tree builder and hung after it on the nearest leaf net of clk with fewer loads than
# this, within this reach (um), the spare groups' own pitch; farther from every register (in trial t9 one spare flop
# lay 366 um from the nearest), a spare flop gets a leaf buffer of its own (flow/ihp/v12/spare_clocks.tcl)
export PRE_CTS_TCL = $(MEMC_V12)/pre_cts.tcl
export MEMC_SPARE_CLOCK_LOADS = 8
export MEMC_SPARE_CLOCK_REACH = 150
# The tree builder's dummy loads (573 cells, 8,976 um2 and 1.29 mW in release 1.1) balance leaf loads for a tree of
# one buffer size, which the sizing undoes; they are left out. CTS_ARGS replaces the flow's own arguments, so those of
# release 1.0 are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
	-dont_use_dummy_load
export MEMC_CLOCK_SLEW_TARGET_SLOW = 0.18

# Before global routing: release 1.0's layer reserves, then the clock tree's non-default rules without Metal1
# spacing
export PRE_GLOBAL_ROUTE_TCL = $(MEMC_V12)/global_route.tcl

# Repair rounds on the routed database
MEMC_ECO_SCRIPT = $(MEMC_V12)/eco.tcl

# Restart from the stage whose hook changed
$(MEMC_RESULTS)/3_3_place_gp.odb: $(MEMC_V12)/pins.tcl $(MEMC_V12)/pins_release10.tcl $(MEMC_V12)/post_global_place.tcl $(MEMC_V12)/spare_cells.tcl $(MEMC_V12)/tie_share.tcl
$(MEMC_RESULTS)/4_1_cts.odb: $(MEMC_V12)/pre_cts.tcl $(MEMC_V12)/post_cts.tcl $(MEMC_V12)/spare_clocks.tcl $(MEMC_V12)/clock_size.tcl
$(MEMC_RESULTS)/5_1_grt.odb: $(MEMC_V12)/global_route.tcl
