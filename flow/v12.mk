# Flow variant v12: the layout of the block's sources (design.json) in its own work folder build/v12, with the
# settings of flow/ihp/config_v12.mk, on release 1.0's floorplan and pins.
#   v12-synth ... v12-finish   the flow's stages (synth, floorplan, place, cts, grt, route, finish)
#   v12-eco                    the repair rounds on the routed database (flow/ihp/v12/eco.tcl)
#   v12                        all of them

V12_WORK = $(MEMC_ROOT)/build/v12
V12_RESULTS = $(V12_WORK)/results/ihp-sg13g2/memc
V12_DESIGN_JSON = $(MEMC_ROOT)/design.json
V12_RTL_FILES = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join("$(MEMC_ROOT)/"+f for f in d["files"]))' $(V12_DESIGN_JSON) 2>/dev/null)
V12_RTL_INCLUDES = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join("$(MEMC_ROOT)/"+f for f in d["inc"]))' $(V12_DESIGN_JSON) 2>/dev/null)
V12_ORFS = $(MAKE) --no-print-directory -C $(MEMC_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(MEMC_ROOT)/flow/ihp/config_v12.mk MEMC_ROOT=$(MEMC_ROOT) \
	WORK_HOME=$(V12_WORK) NUM_CORES=$(NUM_CORES) \
	MEMC_RTL_FILES="$(V12_RTL_FILES)" MEMC_RTL_INCLUDES="$(V12_RTL_INCLUDES)"

.PHONY: v12 v12-synth v12-floorplan v12-place v12-cts v12-grt v12-route v12-finish v12-eco

# The sources first: the recipes read their list when they run
v12-synth:
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(MEMC_ROOT)/Makefile v12-stage V12_STAGE=synth

v12-floorplan v12-place v12-cts v12-grt v12-route v12-finish: v12-synth
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(MEMC_ROOT)/Makefile v12-stage V12_STAGE=$(subst v12-,,$@)

# A stage after the tree first makes the tree and the hold repair in shift that follows it (flow/ihp/config.mk,
# memc-shift-hold), which the flow's own later stages pass over: they take the tree stage's database as it is
V12_AFTER_CTS = $(filter grt route finish,$(V12_STAGE))
.PHONY: v12-stage
v12-stage:
	@test -n "$(strip $(V12_RTL_FILES))" || { echo "v12: no sources in $(V12_DESIGN_JSON)"; exit 1; }
	$(V12_ORFS) FLOW_VARIANT=base $(if $(V12_AFTER_CTS),cts,$(V12_STAGE))
	$(if $(filter cts $(V12_AFTER_CTS),$(V12_STAGE)),$(V12_ORFS) FLOW_VARIANT=base memc-shift-hold)
	$(if $(V12_AFTER_CTS),$(V12_ORFS) FLOW_VARIANT=base $(V12_STAGE))

# Repair rounds on the routed base variant
v12-eco: $(V12_RESULTS)/eco/6_final.odb

# The first round is made again when the rounds' scripts change, and the later rounds follow it
V12_ECO_SCRIPTS = $(MEMC_ROOT)/flow/ihp/v12/eco.tcl $(MEMC_ROOT)/flow/ihp/v12/port_taps.tcl \
	$(MEMC_ROOT)/scripts/spef_open_nets.py
$(V12_RESULTS)/eco_nets/6_1_fill.odb: $(V12_RESULTS)/base/6_final.odb $(V12_ECO_SCRIPTS)
	$(V12_ORFS) FLOW_VARIANT=eco_nets MEMC_ECO_STEPS=nets MEMC_ECO_INPUT=$< memc-eco

$(V12_RESULTS)/eco_func/6_1_fill.odb: $(V12_RESULTS)/eco_nets/6_1_fill.odb
	$(V12_ORFS) FLOW_VARIANT=eco_func MEMC_ECO_STEPS=timing MEMC_ECO_INPUT=$< memc-eco

$(V12_RESULTS)/eco_func2/6_1_fill.odb: $(V12_RESULTS)/eco_func/6_1_fill.odb
	$(V12_ORFS) FLOW_VARIANT=eco_func2 MEMC_ECO_STEPS=timing MEMC_ECO_INPUT=$< memc-eco

$(V12_RESULTS)/eco/6_final.odb: $(V12_RESULTS)/eco_func2/6_1_fill.odb
	$(V12_ORFS) FLOW_VARIANT=eco MEMC_ECO_STEPS=shift MEMC_ECO_INPUT=$< memc-eco
	$(V12_ORFS) FLOW_VARIANT=eco do-6_report do-gds

v12: v12-finish v12-eco

# The detailed router's first pass on the final database read again (flow/ihp/v12/check_ndr.tcl): a violation there
# is a net that a later change would reroute without touching it
V12_CHECKS = $(MEMC_ROOT)/build/verif-v12
V12_NDR_ODB ?= $(V12_RESULTS)/eco/6_final.odb
.PHONY: v12-ndr-check
v12-ndr-check:
	$(V12_ORFS) FLOW_VARIANT=eco MEMC_NDR_ODB=$(V12_NDR_ODB) MEMC_NDR_OUT=$(V12_CHECKS)/ndr \
		RUN_SCRIPT=$(MEMC_ROOT)/flow/ihp/v12/check_ndr.tcl RUN_LOG_NAME_STEM=check_ndr run

# The layout's own checks, each run whatever the others gave (v12-checks fails if any failed); outputs in
# build/verif-v12.
#   v12-place-checks  the placement and floorplan checks on the placed database, and its spare cells, their chains
#                     and the shared tie cells (scripts/check_spares.tcl)
#   v12-xcheck        four-state reset check of the sources
#   v12-crosskit      the sky130 reference of the same sources against the final netlist, on V12_CROSSKIT_RUNS
#   v12-measure       measurements of the final database and the scan flush test of its netlist with its own
#                     chain report
#   v12-spares        spare cells and shared tie cells (scripts/check_spares.tcl), with the list of spare cells
#   v12-ndr-check     above
#   v12-feed-points   below
#   v12-power         after sign-off: power by group from sign-off's power report, and the clock network's bound,
#                     60% of release 1.1's 30.585 mW (runs/m1-measure.rst)
# Cross-kit runs: scripts/crosskit.sh's own two workload runs, a first frame without first as it comes and with vin_
# held back 5,000 cycles after reset (design review R17), and the four error streams of packets of wrong length
V12_CROSSKIT_RUNS ?= "+case=workload" "+case=workload +stall=1 +seed=1" "+case=nofirst" "+case=nofirst +vindelay=5000" \
	"+case=sizes +vinhold=1 +badlen=2:8:15_4:8:16_3:8:1_3:8:9"
V12_FINAL_ODB = $(V12_RESULTS)/eco/6_final.odb
V12_FINAL_NETLIST = $(V12_RESULTS)/eco/6_final.v
V12_CHAINS = $(V12_WORK)/reports/ihp-sg13g2/memc/base/scan_chains.txt
V12_CLOCK_POWER_MAX_MW = 18.35
V12_SIGNOFF_DIR = $(MEMC_ROOT)/build/signoff/memc_v13

.PHONY: v12-checks v12-place-checks v12-xcheck v12-crosskit v12-measure v12-spares v12-power

v12_place_checks = $(V12_ORFS) FLOW_VARIANT=base MEMC_CHECK_ODB=$(V12_RESULTS)/base/3_place.odb memc-check-place && \
	$(V12_ORFS) FLOW_VARIANT=base MEMC_CHECK_ODB=$(V12_RESULTS)/base/3_place.odb memc-check-floorplan && \
	NUM_CORES=$(NUM_CORES) scripts/check_spares.tcl $(V12_RESULTS)/base/3_place.odb
v12_xcheck = XCHECK_OUT=$(V12_CHECKS)/xcheck scripts/xcheck.sh
v12_crosskit = $(MAKE) --no-print-directory -f $(MEMC_ROOT)/Makefile sky130 NUM_CORES=$(NUM_CORES) && \
	CROSSKIT_OUT=$(V12_CHECKS)/crosskit IHP_NETLIST=$(V12_FINAL_NETLIST) \
		SKY130_NETLIST=$(MEMC_ROOT)/build/memc_sky130/memc.v scripts/crosskit.sh $(V12_CROSSKIT_RUNS)
v12_measure = SCAN_OUT=$(V12_CHECKS)/scan MEMC_RESULTS=$(V12_RESULTS)/base MEMC_REPORTS=$(V12_WORK)/reports/ihp-sg13g2/memc/base \
	$(MAKE) --no-print-directory -f $(MEMC_ROOT)/Makefile measure NUM_CORES=$(NUM_CORES) MEASURE_OUT=$(V12_CHECKS)/measure \
		MEASURE_ODB=$(V12_FINAL_ODB) AREA_SYNTH_ODB=$(V12_RESULTS)/base/1_synth.odb \
		SCAN_NETLIST=$(V12_FINAL_NETLIST) SCAN_CHAINS=$(V12_CHAINS)
v12_spares = NUM_CORES=$(NUM_CORES) scripts/check_spares.tcl -list $(V12_CHECKS)/spare_cells.txt $(V12_FINAL_ODB)

v12-place-checks:
	@$(v12_place_checks)

v12-xcheck:
	@$(v12_xcheck)

v12-crosskit:
	@$(v12_crosskit)

v12-measure:
	@$(v12_measure)

v12-spares:
	@mkdir -p $(V12_CHECKS) && $(v12_spares)

v12-power:
	$(MAKE) --no-print-directory -f $(MEMC_ROOT)/Makefile measure-power MEASURE_OUT=$(V12_CHECKS)/power \
		MEASURE_ODB=$(V12_FINAL_ODB) CLOCK_SPEF=$(V12_SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef \
		POWER_REPORT=$(V12_SIGNOFF_DIR)/power/instances.tsv POWER_JSON=$(V12_SIGNOFF_DIR)/report.json \
		CLOCK_POWER_MAX_MW=$(V12_CLOCK_POWER_MAX_MW)


v12-checks:
	@mkdir -p $(V12_CHECKS); failed=""; \
	( $(v12_place_checks) ) || failed="$$failed place-checks"; \
	( $(v12_xcheck) ) || failed="$$failed xcheck"; \
	( $(v12_crosskit) ) || failed="$$failed crosskit"; \
	( $(v12_measure) ) || failed="$$failed measure"; \
	( $(v12_spares) ) || failed="$$failed spares"; \
	$(MAKE) --no-print-directory -f $(MEMC_ROOT)/Makefile v12-ndr-check || failed="$$failed ndr-check"; \
	$(MAKE) --no-print-directory -f $(MEMC_ROOT)/Makefile v12-feed-points || failed="$$failed feed-points"; \
	if [ -n "$$failed" ]; then echo "make v12-checks: failed:$$failed"; exit 1; fi; \
	echo "make v12-checks: every check passed"

# Static drop feed points (signoff/memc_feed_points.toml, written by scripts/write_feed_points.tcl): written again
# from the final database into build/verif-v12/feed_points and compared with those of the sign-off configuration,
# which includes the committed fragment
V12_FEED_POINTS = $(MEMC_ROOT)/signoff/memc_feed_points.toml
.PHONY: v12-feed-points
v12-feed-points:
	@mkdir -p $(V12_CHECKS)/feed_points
	$(MEMC_ROOT)/scripts/write_feed_points.tcl -o $(V12_CHECKS)/feed_points/memc_feed_points.toml $(V12_FINAL_ODB)
	python3 $(MEMC_ROOT)/scripts/check_feed_points.py $(MEMC_ROOT)/signoff/memc_v13.toml $(V12_CHECKS)/feed_points/memc_feed_points.toml
