# OpenROAD-flow-scripts settings of memc on IHP SG13G2

MEMC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MEMC_FLOW = $(MEMC_ROOT)/flow/ihp
PDK_ROOT ?= /opt/pdk

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = memc
export DESIGN_NICKNAME = memc

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(MEMC_RTL_FILES)
export VERILOG_INCLUDE_DIRS ?= $(MEMC_RTL_INCLUDES)
export SDC_FILE = $(MEMC_ROOT)/constraints/memc_flow.sdc
export MEMC_FLOW_SDC = $(SDC_FILE)
export MEMC_CHECK_ODB ?= $(MEMC_RESULTS)/3_place.odb

# Memory macros
MEMC_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMC_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(MEMC_MACROS),$(MEMC_SRAM)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MEMC_MACROS),$(MEMC_SRAM)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MEMC_MACROS),$(MEMC_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MEMC_MACROS),$(MEMC_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MEMC_MACROS),$(MEMC_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
# The kit's fast view of the memories is at -55 C, its cells' at -40 C

# Corners: setup at slow, hold at slow and fast
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1

# Outline: 1.6 to 1 at 52% with every cell of the routed block at RTL freeze; 408 rows of 3.78 um, 5143 sites of
# 0.48 um
export DIE_AREA = 0 0 2488.80 1565.82
export CORE_AREA = 10.08 11.34 2478.72 1554.42
export MACRO_PLACE_HALO = 20 20
# Window channels of 150 um: at 120 um the 52% core overflowed in global routing at the inner end of the channel
# between b6 and b7, where the 4:2:2 window's write data and aligned output cross (runs g1, g2a)
export MEMC_WINDOW_CHANNEL = 150
export MEMC_PORT_CHANNEL = 90
export MEMC_MOUTH_DEPTH = 40

# Floorplan hooks
export MAKE_TRACKS = $(MEMC_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(MEMC_FLOW)/route_layers.tcl
export POST_FLOORPLAN_TCL = $(MEMC_FLOW)/scan.tcl
export IO_CONSTRAINTS = $(MEMC_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(MEMC_FLOW)/macros.tcl
export PDN_TCL = $(MEMC_FLOW)/pdn.tcl
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3

# Placement
export PLACE_DENSITY = 0.55
# Fences for the luma windows' read-data flops at the inner ends of their channels, filled to this fraction; 0
# leaves them out
export MEMC_READ_FENCE_FILL = 0.4
# The optimizer after legalization (improve_placement) swaps cells without regard to fences, and left fenced
# read-data flops outside their region (DPL-0033)
export ENABLE_DPO = 0
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MEMC_FLOW)/post_global_place.tcl
# Slew and capacitance repaired to 80% of the limits: global routes and placement estimates fall short of the
# extracted nets, and the memories' data inputs allow 0.38 ns at the fast corner
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree: the kit's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MEMC_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(MEMC_FLOW)/post_cts.tcl
export MEMC_SHIFT_SDC = $(MEMC_ROOT)/constraints/memc_shift.sdc
# Memory clocks ahead of the flops: their read paths and input hold gain, their input setup has room
export MEMC_MACRO_CLOCK_ADVANCE = 0.35
# Clock pins are held to this slew after the tree and in the ECO, 15 ps under sign-off's 150 ps at typical
export MEMC_CLOCK_SLEW_TARGET = 0.135
# Port registers whose clock arrives this much after the mean get an earlier tap in the ECO; sign-off allows 0.5 ns
export MEMC_PORT_SKEW_TARGET = 0.3
export HOLD_SLACK_MARGIN = 0.05

# Routing: signals on Metal2 to Metal5, Metal1 for pin access
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(MEMC_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MEMC_FLOW)/post_global_route.tcl
# The stock antenna repair has no margin: the hook after global routing repairs instead
export SKIP_ANTENNA_REPAIR = 1

# Decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Work folders
export WORK_HOME ?= $(MEMC_ROOT)/build/memc
export FLOW_VARIANT ?= base
MEMC_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)

# Restart from the stage whose hook changed
$(MEMC_RESULTS)/clock_period.txt: $(MEMC_ROOT)/constraints/memc_common.tcl
$(MEMC_RESULTS)/2_1_floorplan.odb: $(MAKE_TRACKS) $(FASTROUTE_TCL) $(POST_FLOORPLAN_TCL)
$(MEMC_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(MEMC_FLOW)/fences.tcl $(MEMC_FLOW)/scan_stitch.tcl
$(MEMC_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(MEMC_FLOW)/clock_slew.tcl
$(MEMC_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)

# Hold in shift after the tree, written over the tree stage's database
.PHONY: memc-shift-hold
memc-shift-hold: $(MEMC_RESULTS)/4_2_shift_hold.odb
$(MEMC_RESULTS)/4_2_shift_hold.odb: $(MEMC_RESULTS)/4_1_cts.odb $(MEMC_FLOW)/shift_hold.tcl $(MEMC_SHIFT_SDC)
	mkdir -p $(LOG_DIR)
	MEMC_SHIFT_HOLD_IN=$< MEMC_SHIFT_HOLD_OUT=$@ $(OPENROAD_CMD) -no_splash $(MEMC_FLOW)/shift_hold.tcl \
		2>&1 | tee $(LOG_DIR)/4_2_shift_hold.log
	cp $@ $(MEMC_RESULTS)/4_cts.odb

# Repair on the routed database of another variant (MEMC_ECO_INPUT), as the fill stage's database of this variant;
# MEMC_ECO_STEPS chooses the round (flow/ihp/eco.tcl)
MEMC_ECO_SOURCE ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
MEMC_ECO_INPUT ?= $(MEMC_ECO_SOURCE)/6_final.odb
MEMC_ECO_SCRIPT ?= $(MEMC_FLOW)/eco.tcl
MEMC_ECO_STEPS ?= timing
# The ECO repairs at every corner that sign-off times, with sign-off's extraction
MEMC_ECO_CORNERS = slow typ fast
.PHONY: memc-eco
memc-eco:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	CORNERS="$(MEMC_ECO_CORNERS)" MEMC_EXTRACT_ODB=$(MEMC_ECO_INPUT) \
		MEMC_EXTRACT_DIR=$(RESULTS_DIR)/parasitics_before $(OPENROAD_CMD) -no_splash $(MEMC_FLOW)/extract_spef.tcl \
		2>&1 | tee $(LOG_DIR)/6_0_extract.log
	CORNERS="$(MEMC_ECO_CORNERS)" MEMC_ECO_INPUT=$(MEMC_ECO_INPUT) MEMC_ECO_STEPS=$(MEMC_ECO_STEPS) \
		$(OPENROAD_CMD) -no_splash $(MEMC_ECO_SCRIPT) 2>&1 | tee $(LOG_DIR)/6_0_eco.log

# Scripts on the flow's databases, in the flow's settings; each log goes to the reports
memc_script = mkdir -p $(REPORTS_DIR) && $(OPENROAD_CMD) -no_splash $(1) > $(REPORTS_DIR)/$(2).txt 2>&1; \
	status=$$?; cat $(REPORTS_DIR)/$(2).txt; exit $$status
.PHONY: memc-units memc-check-place memc-check-floorplan
memc-units:
	mkdir -p $(REPORTS_DIR) && TMPDIR=/tmp $(YOSYS_EXE) -q -c $(MEMC_FLOW)/report_units.tcl > $(REPORTS_DIR)/synth_units.txt 2>&1; status=$$?; cat $(REPORTS_DIR)/synth_units.txt; exit $$status
memc-check-place:
	$(call memc_script,$(MEMC_FLOW)/check_place.tcl,check_place)
memc-check-floorplan:
	$(call memc_script,$(MEMC_ROOT)/scripts/check_floorplan.tcl,check_floorplan)

# Picture of the checked database
MEMC_PICTURE ?= memc_placed
MEMC_PICTURE_WIDTH ?= 1200
.PHONY: memc-picture
memc-picture:
	MEMC_PICTURE_DEF=$(OBJECTS_DIR)/$(MEMC_PICTURE).def $(OPENROAD_CMD) -no_splash $(MEMC_FLOW)/picture.tcl
	$(KLAYOUT_CMD) -zz -r $(MEMC_FLOW)/picture.py -rd design=$(OBJECTS_DIR)/$(MEMC_PICTURE).def \
		-rd png=$(REPORTS_DIR)/$(MEMC_PICTURE).png -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
		-rd width=$(MEMC_PICTURE_WIDTH)

# Timing of the checked database in the functional mode
.PHONY: memc-timing
memc-timing:
	$(call memc_script,$(MEMC_FLOW)/report_timing.tcl,timing)
