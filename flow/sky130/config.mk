# OpenROAD-flow-scripts settings of the sky130 reference build of memc, synthesis only

MEMC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PDK_ROOT ?= /opt/pdk

export PLATFORM = sky130hd
export DESIGN_NAME = memc
export DESIGN_NICKNAME = memc

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(MEMC_RTL_FILES)
export VERILOG_INCLUDE_DIRS ?= $(MEMC_RTL_INCLUDES)
export SDC_FILE = $(MEMC_ROOT)/constraints/memc_sky130.sdc

# Memory macros; their Liberty exists at the typical corner only
MEMC_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MEMC_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach m,$(MEMC_MACROS),$(MEMC_SRAM)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MEMC_MACROS),$(MEMC_SRAM)/lib/$(m)_TT_1p8V_25C.lib)

# Synthesis: synth's own generic abc pass is skipped, since with it the adders come out as slow ripple
# chains on sky130hd
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 11765

export WORK_HOME ?= $(MEMC_ROOT)/build/memc_sky130
export FLOW_VARIANT ?= base
