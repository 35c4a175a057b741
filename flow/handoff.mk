# Hand-off views of the signed-off block for chip integration (the integration notes, section "Hand-off views").
# Included from the top Makefile after flow/flow.mk, whose MEMC_WORK and FLOW_VARIANT name the database.
#   HANDOFF_VARIANT     flow variant whose 6_final.odb and 6_final.gds the views come from (default eco, the
#                       variant that sign-off reads)
#   HANDOFF_DIR         folder of the views (default build/handoff); handoff-check reads HANDOFF_CHECK_DIR, and
#                       the timing model of HANDOFF_CHECK_CORNER
#   HANDOFF_PARASITICS  spef: extracted from the routed wires as sign-off extracts them (the hand-off);
#                       placement: estimated from placement, to try the views on a database that is not routed
#   HANDOFF_CLOCKS      propagated (through the tree; the default with spef) or ideal (the default with placement)
#   HANDOFF_ODB, HANDOFF_GDS   database and GDS in place of the variant's; an empty HANDOFF_GDS leaves the GDS out
#   HANDOFF_EXPECT      the views that handoff-check requires

HANDOFF_VARIANT ?= eco
HANDOFF_DIR ?= $(MEMC_ROOT)/build/handoff
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
# The timing model that handoff-check reads: the slow corner's
HANDOFF_CHECK_CORNER ?= $(firstword $(HANDOFF_CORNERS))
HANDOFF_PARASITICS ?= spef
HANDOFF_CLOCKS ?= $(if $(filter spef,$(HANDOFF_PARASITICS)),propagated,ideal)
HANDOFF_ODB ?= $(MEMC_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(MEMC_RESULTS)/6_final.gds
HANDOFF_EXPECT ?= gds lef liberty netlist sdc spef
# Modes of the SDC views as sign-off names them; the timing models are of the first
HANDOFF_MODES ?= func shift
HANDOFF_SIGNOFF_CONFIG ?= $(MEMC_ROOT)/signoff/memc_v13.toml
# Sign-off's corners of the kit: slow with max RC, typical, fast with min RC
HANDOFF_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_PDK_ROOT ?= $(or $(PDK_ROOT),/opt/pdk)
HANDOFF_RCX_RULES ?= $(HANDOFF_PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The kit's memory GDS that the flow merges, to compare the memories' cells with
HANDOFF_KIT_GDS ?= $(HANDOFF_PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
HANDOFF_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# Layers that the abstract obstructs outside its pins, and the layer of its supply pins
HANDOFF_OBS_LAYERS ?= Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
HANDOFF_SUPPLY_LAYERS ?= TopMetal1
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD ?= openroad

HANDOFF_PY = $(HANDOFF_PYTHON) $(MEMC_ROOT)/flow/ihp/handoff.py
HANDOFF_MODEL_MODE = $(firstword $(HANDOFF_MODES))
HANDOFF_PARASITICS_NOTE = $(if $(filter spef,$(HANDOFF_PARASITICS)),extracted with $(HANDOFF_RCX_RULES),\
	estimated from placement (not a hand-off))

# An OpenROAD session in the flow's settings (ORFS target 'run'), its log in HANDOFF_DIR/logs
handoff_session = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
	HANDOFF_CLOCKS=$(HANDOFF_CLOCKS) \
	HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) $(3) $(MEMC_ORFS) run RUN_SCRIPT=$(MEMC_ROOT)/flow/ihp/$(1) \
	RUN_LOG_NAME_STEM=$(2) LOG_DIR=$(HANDOFF_DIR)/logs RESULTS_DIR=$(HANDOFF_DIR)/work \
	REPORTS_DIR=$(HANDOFF_DIR)/logs OBJECTS_DIR=$(HANDOFF_DIR)/work

.PHONY: handoff handoff-release handoff-views handoff-check

# The views of the block: the variant eco of build/v12 into build/handoff, with the list of spare cells and the
# scan chain report
handoff:
	$(MAKE) --no-print-directory -C $(MEMC_ROOT) handoff-release MEMC_WORK=$(MEMC_ROOT)/build/v12 HANDOFF_VARIANT=eco \
		HANDOFF_DIR=$(MEMC_ROOT)/build/handoff HANDOFF_SIGNOFF_CONFIG=$(MEMC_ROOT)/signoff/memc_v13.toml
	mkdir -p $(MEMC_ROOT)/build/handoff/test
	cp $(MEMC_ROOT)/build/v12/reports/ihp-sg13g2/memc/base/scan_chains.txt $(MEMC_ROOT)/build/handoff/test/
	NUM_CORES=$(NUM_CORES) $(MEMC_ROOT)/scripts/check_spares.tcl \
		-list $(MEMC_ROOT)/build/handoff/spare_cells.txt $(MEMC_ROOT)/build/v12/results/ihp-sg13g2/memc/eco/6_final.odb

# Views of the variant that sign-off reads, then their check
handoff-release:
	$(MAKE) --no-print-directory -C $(MEMC_ROOT) handoff-views FLOW_VARIANT=$(HANDOFF_VARIANT)
	$(MAKE) --no-print-directory -C $(MEMC_ROOT) handoff-check

handoff-views:
	@test -f "$(HANDOFF_ODB)" || { echo "memc hand-off: no database $(HANDOFF_ODB)"; exit 1; }
	@test -z "$(HANDOFF_GDS)" || test -f "$(HANDOFF_GDS)" || { echo "memc hand-off: no GDS $(HANDOFF_GDS)"; exit 1; }
	rm -rf $(addprefix $(HANDOFF_DIR)/,work logs gds lef liberty netlist sdc spef MANIFEST.txt)
	mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	$(call handoff_session,handoff_views.tcl,1_views)
	for mode in $(HANDOFF_MODES); do \
		sdc=$$($(HANDOFF_PY) modes $(HANDOFF_SIGNOFF_CONFIG) $$mode) || exit 1; \
		$(call handoff_session,handoff_sdc.tcl,2_sdc_$$mode,HANDOFF_MODE=$$mode HANDOFF_SDC="$$sdc") || exit 1; \
	done
	$(HANDOFF_PY) lef $(HANDOFF_DIR) "$(HANDOFF_OBS_LAYERS)" "$(HANDOFF_SUPPLY_LAYERS)"
	$(HANDOFF_PY) netlists $(HANDOFF_DIR)
	$(HANDOFF_PY) sdc $(HANDOFF_DIR) $(HANDOFF_MODEL_MODE) $(HANDOFF_MODES)
ifeq ($(HANDOFF_PARASITICS),spef)
	$(call handoff_session,handoff_extract.tcl,3_extract)
	$(HANDOFF_PY) spef $(HANDOFF_DIR) $(HANDOFF_CORNERS)
endif
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_session,handoff_liberty.tcl,4_liberty_$$corner,HANDOFF_CORNER=$$corner) || exit 1; \
	done
	$(HANDOFF_PY) liberty $(HANDOFF_DIR) $(HANDOFF_PARASITICS) $(HANDOFF_CORNERS)
ifneq ($(HANDOFF_GDS),)
	$(HANDOFF_PY) gds $(HANDOFF_DIR) $(HANDOFF_GDS) $(HANDOFF_KIT_GDS)
endif
	$(HANDOFF_PY) manifest $(HANDOFF_DIR) "database $(HANDOFF_ODB)" "GDS $(or $(HANDOFF_GDS),not given)" \
		"parasitics $(strip $(HANDOFF_PARASITICS_NOTE)); clocks $(HANDOFF_CLOCKS)" \
		"modes $(HANDOFF_MODES) ($(HANDOFF_SIGNOFF_CONFIG)); timing models of mode $(HANDOFF_MODEL_MODE) at $(HANDOFF_CORNERS)"

# The views as an integrator reads them, in a fresh session; its log in the views' folder
handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)/logs && HANDOFF_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
		HANDOFF_EXPECT="$(HANDOFF_EXPECT)" HANDOFF_CORNER=$(HANDOFF_CHECK_CORNER) \
		HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_OBS_LAYERS="$(HANDOFF_OBS_LAYERS)" \
		$(HANDOFF_OPENROAD) -no_splash -exit -threads $(NUM_CORES) $(MEMC_ROOT)/flow/ihp/handoff_check.tcl \
		> $(HANDOFF_CHECK_DIR)/logs/check.log 2>&1; status=$$?; cat $(HANDOFF_CHECK_DIR)/logs/check.log; exit $$status
