# Reference build of memc on sky130hd: OpenROAD-flow-scripts synthesis only

MEMC_SKY130_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
MEMC_SKY130_WORK ?= $(MEMC_SKY130_ROOT)/build/memc_sky130
MEMC_SKY130_JSON ?= $(MEMC_SKY130_ROOT)/designs/memc_sky130.json
MEMC_SKY130_RESULTS = $(MEMC_SKY130_WORK)/results/sky130hd/memc/base

# Sources: designs/memc_sky130.json unless MEMC_SKY130_RTL_FILES is given
MEMC_SKY130_FIELD = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join("$(MEMC_SKY130_ROOT)/"+f for f in (d.get(sys.argv[2]) or [])))' $(MEMC_SKY130_JSON) $(1))
ifeq ($(origin MEMC_SKY130_RTL_FILES),undefined)
  ifneq ($(wildcard $(MEMC_SKY130_JSON)),)
    MEMC_SKY130_RTL_FILES := $(call MEMC_SKY130_FIELD,files)
    MEMC_SKY130_RTL_INCLUDES := $(call MEMC_SKY130_FIELD,inc)
  endif
endif
MEMC_SKY130_RTL_INCLUDES ?=

MEMC_SKY130_ORFS = $(MAKE) --no-print-directory -C $(MEMC_SKY130_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(MEMC_SKY130_ROOT)/flow/sky130/config.mk MEMC_ROOT=$(MEMC_SKY130_ROOT) \
	WORK_HOME=$(MEMC_SKY130_WORK) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
	MEMC_RTL_FILES="$(MEMC_SKY130_RTL_FILES)" MEMC_RTL_INCLUDES="$(MEMC_SKY130_RTL_INCLUDES)"

.PHONY: sky130 sky130-design sky130-clean

# Netlist and area summary
sky130:
	@test -n "$(strip $(MEMC_SKY130_RTL_FILES))" || { echo "No RTL: give MEMC_SKY130_RTL_FILES or write designs/memc_sky130.json"; exit 1; }
	TMPDIR=/tmp $(MEMC_SKY130_ORFS) synth
	cp $(MEMC_SKY130_RESULTS)/1_2_yosys.v $(MEMC_SKY130_WORK)/memc.v
	MEMC_AREA_ODB=$(MEMC_SKY130_RESULTS)/1_synth.odb openroad -no_splash -exit \
		$(MEMC_SKY130_ROOT)/flow/sky130/area.tcl > $(MEMC_SKY130_WORK)/area.txt
	cat $(MEMC_SKY130_WORK)/area.txt

# Design JSON of the reference, from design.json
sky130-design:
	python3 $(MEMC_SKY130_ROOT)/flow/sky130/design_json.py $(MEMC_SKY130_ROOT)/design.json $(MEMC_SKY130_JSON)

sky130-clean:
	rm -rf $(MEMC_SKY130_WORK)/results $(MEMC_SKY130_WORK)/logs $(MEMC_SKY130_WORK)/reports \
		$(MEMC_SKY130_WORK)/objects $(MEMC_SKY130_WORK)/memc.v $(MEMC_SKY130_WORK)/area.txt
