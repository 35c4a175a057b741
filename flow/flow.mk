# Physical flow of memc: OpenROAD-flow-scripts on IHP SG13G2

MEMC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_VARIANT ?= base
MEMC_WORK ?= $(MEMC_ROOT)/build/memc
MEMC_DESIGN_JSON ?= $(MEMC_ROOT)/design.json
MEMC_RESULTS = $(MEMC_WORK)/results/ihp-sg13g2/memc/$(FLOW_VARIANT)
MEMC_CHECK_ODB ?= $(MEMC_RESULTS)/3_place.odb
MEMC_PICTURE ?= memc_placed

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
	MEMC_RTL_FILES="$(MEMC_RTL_FILES)" MEMC_RTL_INCLUDES="$(MEMC_RTL_INCLUDES)" MEMC_CHECK_ODB=$(MEMC_CHECK_ODB) \
	MEMC_PICTURE=$(MEMC_PICTURE)

.PHONY: synth floorplan place cts grt route finish eco eco-shift eco-views flow-check floorplan-check synth-units picture picture-routed timing \
	flow-clean memc-rtl-files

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

# Clock tree, then hold in shift
cts: memc-rtl-files
	TMPDIR=/tmp $(MEMC_ORFS) cts
	$(MEMC_ORFS) memc-shift-hold

grt route finish: memc-rtl-files
	TMPDIR=/tmp $(MEMC_ORFS) $@

# Repair on the routed base variant in rounds, each on the extraction of the one before: long nets and clock pins
# as the variant eco_nets, timing in the functional mode twice (eco_func, eco_func2; a second round took setup on
# run g2b's layout from -0.323 to -0.012 ns), hold in shift as the variant eco, with its final views. Each round
# is a file; a round is made again when the one before is newer.
MEMC_ECO_DIR = $(MEMC_WORK)/results/ihp-sg13g2/memc
eco: memc-rtl-files $(MEMC_ECO_DIR)/eco/6_final.odb

$(MEMC_ECO_DIR)/eco_nets/6_1_fill.odb: $(MEMC_ECO_DIR)/base/6_final.odb
	$(MEMC_ORFS) FLOW_VARIANT=eco_nets MEMC_ECO_STEPS=nets MEMC_ECO_INPUT=$< memc-eco

$(MEMC_ECO_DIR)/eco_func/6_1_fill.odb: $(MEMC_ECO_DIR)/eco_nets/6_1_fill.odb
	$(MEMC_ORFS) FLOW_VARIANT=eco_func MEMC_ECO_STEPS=timing MEMC_ECO_INPUT=$< memc-eco

$(MEMC_ECO_DIR)/eco_func2/6_1_fill.odb: $(MEMC_ECO_DIR)/eco_func/6_1_fill.odb
	$(MEMC_ORFS) FLOW_VARIANT=eco_func2 MEMC_ECO_STEPS=timing MEMC_ECO_INPUT=$< memc-eco

$(MEMC_ECO_DIR)/eco/6_final.odb: $(MEMC_ECO_DIR)/eco_func2/6_1_fill.odb
	$(MAKE) --no-print-directory -f $(MEMC_ROOT)/flow/flow.mk eco-views FLOW_VARIANT=eco MEMC_ECO_STEPS=shift \
		MEMC_ECO_INPUT=$<

# Shift-mode clock and hold repair on the variant eco, as the variant eco_shift
eco-shift: memc-rtl-files
	$(MAKE) --no-print-directory -f $(MEMC_ROOT)/flow/flow.mk eco-views FLOW_VARIANT=eco_shift \
		MEMC_ECO_SOURCE=$(MEMC_WORK)/results/ihp-sg13g2/memc/eco MEMC_ECO_SCRIPT=$(MEMC_ROOT)/flow/ihp/eco_shift.tcl

eco-views:
	$(MEMC_ORFS) memc-eco
	$(MEMC_ORFS) do-6_report do-gds

flow-clean:
	rm -rf $(MEMC_WORK)/results/ihp-sg13g2/memc/$(FLOW_VARIANT) $(MEMC_WORK)/logs/ihp-sg13g2/memc/$(FLOW_VARIANT) \
		$(MEMC_WORK)/reports/ihp-sg13g2/memc/$(FLOW_VARIANT) $(MEMC_WORK)/objects/ihp-sg13g2/memc/$(FLOW_VARIANT)

# Picture of the placed design, in the reports
picture:
	$(MEMC_ORFS) memc-picture

# Picture of the routed design
picture-routed:
	$(MAKE) --no-print-directory -f $(MEMC_ROOT)/flow/flow.mk picture MEMC_CHECK_ODB=$(MEMC_RESULTS)/6_final.odb \
		MEMC_PICTURE=memc_routed MEMC_PICTURE_WIDTH=1000

# Timing of the placed design in the functional mode, in the reports
timing:
	$(MEMC_ORFS) memc-timing
