# Physical flow of memc: OpenROAD-flow-scripts on IHP SG13G2

MEMC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_VARIANT ?= base
MEMC_WORK ?= $(MEMC_ROOT)/build/memc
MEMC_DESIGN_JSON ?= $(MEMC_ROOT)/design.json
MEMC_RESULTS = $(MEMC_WORK)/results/ihp-sg13g2/memc/$(FLOW_VARIANT)
MEMC_CHECK_ODB ?= $(MEMC_RESULTS)/3_place.odb

# Sources: design.json unless MEMC_RTL_FILES is given
MEMC_JSON_FIELD = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join("$(MEMC_ROOT)/"+f for f in (d.get(sys.argv[2]) or [])))' $(MEMC_DESIGN_JSON) $(1))
ifeq ($(origin MEMC_RTL_FILES),undefined)
  ifneq ($(wildcard $(MEMC_DESIGN_JSON)),)
    MEMC_RTL_FILES := $(call MEMC_JSON_FIELD,files)
    MEMC_RTL_INCLUDES := $(call MEMC_JSON_FIELD,inc)
  endif
endif
MEMC_RTL_INCLUDES ?=

MEMC_ORFS = $(MAKE) --no-print-directory -C $(MEMC_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(MEMC_ROOT)/flow/ihp/config.mk MEMC_ROOT=$(MEMC_ROOT) \
	WORK_HOME=$(MEMC_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
	MEMC_RTL_FILES="$(MEMC_RTL_FILES)" MEMC_RTL_INCLUDES="$(MEMC_RTL_INCLUDES)" MEMC_CHECK_ODB=$(MEMC_CHECK_ODB)

.PHONY: synth floorplan place cts grt route finish flow-check floorplan-check synth-units picture timing flow-clean memc-rtl-files

memc-rtl-files:
	@test -n "$(strip $(MEMC_RTL_FILES))" || { echo "No RTL: give MEMC_RTL_FILES or write design.json"; exit 1; }

synth: memc-rtl-files
	TMPDIR=/tmp $(MEMC_ORFS) synth
	$(MEMC_ORFS) memc-units

# Cells by unit, buffers, ties and macros left out
synth-units:
	$(MEMC_ORFS) memc-units

floorplan: memc-rtl-files
	TMPDIR=/tmp $(MEMC_ORFS) floorplan

# Placement, then the checks that stop the flow
place: memc-rtl-files
	TMPDIR=/tmp $(MEMC_ORFS) place
	$(MEMC_ORFS) memc-check-place
	$(MEMC_ORFS) memc-check-floorplan

flow-check:
	$(MEMC_ORFS) memc-check-place

floorplan-check:
	$(MEMC_ORFS) memc-check-floorplan

cts grt route finish: memc-rtl-files
	TMPDIR=/tmp $(MEMC_ORFS) $@

flow-clean:
	rm -rf $(MEMC_WORK)/results/ihp-sg13g2/memc/$(FLOW_VARIANT) $(MEMC_WORK)/logs/ihp-sg13g2/memc/$(FLOW_VARIANT) \
		$(MEMC_WORK)/reports/ihp-sg13g2/memc/$(FLOW_VARIANT) $(MEMC_WORK)/objects/ihp-sg13g2/memc/$(FLOW_VARIANT)

# Picture of the placed design, in the reports
picture:
	$(MEMC_ORFS) memc-picture

# Timing of the placed design in the functional mode, in the reports
timing:
	$(MEMC_ORFS) memc-timing
