# Release 1.2: a new layout of release 1.1's sources (build/eco1/src, scripts/eco1_source.sh) in its own work folder
# build/v12, with the settings of flow/ihp/config_v12.mk. Release 1.0's and 1.1's work folders are not touched.
#   v12-synth ... v12-finish   the flow's stages (synth, floorplan, place, cts, grt, route, finish)
#   v12-eco                    the repair rounds on the routed database, as for release 1.0 (flow/ihp/v12/eco.tcl)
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

# Repair rounds on the routed base variant, as for release 1.0 (flow/flow.mk), with release 1.2's script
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

# Release 1.2's own checks, each run whatever the others gave (v12-checks fails if any failed); outputs in
# build/verif-v12. The sources are release 1.1's patched copy (build/eco1/src), which make eco1-src writes.
#   v12-place-checks  the placement and floorplan checks of release 1.0 on release 1.2's placed database, and its
#                     spare cells, their chains and the shared tie cells (scripts/check_spares.tcl)
#   v12-xcheck        four-state reset check of the sources (the copy's make xcheck)
#   v12-crosskit      the sky130 reference of the copy against release 1.2's final netlist, on release 1.1's runs
#   v12-measure       measurements of the final database and the scan flush test of its netlist with its own
#                     chain report (the copy's make measure)
#   v12-spares        spare cells and shared tie cells (scripts/check_spares.tcl), with the list of spare cells
#   v12-ndr-check     above
#   v12-power         after sign-off: power by group from sign-off's power report of release 1.2, and the clock
#                     network's bound, 60% of release 1.1's 30.585 mW (runs/m1-measure.rst)
V12_FINAL_ODB = $(V12_RESULTS)/eco/6_final.odb
V12_FINAL_NETLIST = $(V12_RESULTS)/eco/6_final.v
V12_CHAINS = $(V12_WORK)/reports/ihp-sg13g2/memc/base/scan_chains.txt
V12_CLOCK_POWER_MAX_MW = 18.35
V12_SIGNOFF_DIR = $(MEMC_ROOT)/build/signoff/memc_v12

.PHONY: v12-checks v12-place-checks v12-xcheck v12-crosskit v12-measure v12-spares v12-power v12-720p

v12_place_checks = $(V12_ORFS) FLOW_VARIANT=base MEMC_CHECK_ODB=$(V12_RESULTS)/base/3_place.odb memc-check-place && \
	$(V12_ORFS) FLOW_VARIANT=base MEMC_CHECK_ODB=$(V12_RESULTS)/base/3_place.odb memc-check-floorplan && \
	NUM_CORES=$(NUM_CORES) scripts/check_spares.tcl $(V12_RESULTS)/base/3_place.odb
v12_xcheck = $(call eco1_copy,v12-xcheck) && \
	XCHECK_OUT=$(V12_CHECKS)/xcheck $(MAKE) --no-print-directory -C $(ECO1_SRC) xcheck
v12_crosskit = $(call eco1_copy,v12-crosskit) && \
	$(MAKE) --no-print-directory -C $(ECO1_SRC) sky130 NUM_CORES=$(NUM_CORES) && \
	CROSSKIT_OUT=$(V12_CHECKS)/crosskit IHP_NETLIST=$(V12_FINAL_NETLIST) \
		SKY130_NETLIST=$(ECO1_SRC)/build/memc_sky130/memc.v $(ECO1_SRC)/scripts/crosskit.sh $(ECO1_CROSSKIT_RUNS)
v12_measure = $(call eco1_copy,v12-measure) && \
	SCAN_OUT=$(V12_CHECKS)/scan $(MAKE) --no-print-directory -C $(ECO1_SRC) measure NUM_CORES=$(NUM_CORES) MEASURE_OUT=$(V12_CHECKS)/measure \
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

# The 720p workload on the sources, outside v12-checks as bench-720p is outside make signoff; the RTL is release
# 1.1's
v12-720p: eco1-720p

v12-checks:
	@mkdir -p $(V12_CHECKS); failed=""; \
	( $(v12_place_checks) ) || failed="$$failed place-checks"; \
	( $(v12_xcheck) ) || failed="$$failed xcheck"; \
	( $(v12_crosskit) ) || failed="$$failed crosskit"; \
	( $(v12_measure) ) || failed="$$failed measure"; \
	( $(v12_spares) ) || failed="$$failed spares"; \
	$(MAKE) --no-print-directory -f $(MEMC_ROOT)/Makefile v12-ndr-check || failed="$$failed ndr-check"; \
	if [ -n "$$failed" ]; then echo "make v12-checks: failed:$$failed"; exit 1; fi; \
	echo "make v12-checks: every check passed"
