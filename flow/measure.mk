# Measurements of the layout and the scan chain flush test; each log goes to build/measure/
#   MEASURE_ODB      database to measure (default: the newest stage database of build/memc)
#   SCAN_NETLIST     netlist for the flush test (default: the final netlist, else the newest after synthesis)
#   SCAN_CHAINS      chain membership report of that netlist
#   AREA_SYNTH_ODB   synthesis database for the area growth (default: 1_synth.odb beside MEASURE_ODB)
#   AREA_SECOND_ODB  a second later database for the area growth, compared with MEASURE_ODB (default: none)

MEASURE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MEASURE_OUT ?= $(MEASURE_ROOT)/build/measure
MEASURE_ODB ?=
SCAN_NETLIST ?=
SCAN_CHAINS ?=
AREA_SYNTH_ODB ?=
AREA_SECOND_ODB ?=
NUM_CORES ?= 4

# Runs a command from the repository root into a log, shows the log and keeps the command's status
measure_run = mkdir -p $(MEASURE_OUT) && cd $(MEASURE_ROOT) && NUM_CORES=$(NUM_CORES) $(1) > $(MEASURE_OUT)/$(2).txt 2>&1; \
	status=$$?; cat $(MEASURE_OUT)/$(2).txt; exit $$status

.PHONY: measure measure-utilization measure-clocks measure-hold measure-units measure-area scan-flush

measure-utilization:
	@$(call measure_run,scripts/measure_utilization.tcl $(MEASURE_ODB),utilization)

# One OpenROAD session for each mode and corner
measure-clocks:
	@failed=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			( $(call measure_run,scripts/measure_clocks.tcl -mode $$mode -corner $$corner $(MEASURE_ODB),clocks_$${mode}_$${corner}) ) \
				|| failed=$$((failed + 1)); \
		done; \
	done; \
	echo "clock measurements: $$failed of 4 sessions failed"; \
	test $$failed -eq 0

measure-hold:
	@$(call measure_run,scripts/measure_hold_cells.tcl $(MEASURE_ODB),hold_cells)

measure-units:
	@$(call measure_run,scripts/measure_units.tcl $(MEASURE_ODB),units)

# Standard-cell area growth from synthesis by cause
measure-area:
	@$(call measure_run,scripts/measure_area.tcl $(if $(AREA_SYNTH_ODB),-synth $(AREA_SYNTH_ODB)) $(MEASURE_ODB) \
		$(if $(AREA_SECOND_ODB),-second $(AREA_SECOND_ODB)),area)

scan-flush:
	@$(call measure_run,SCAN_NETLIST="$(SCAN_NETLIST)" SCAN_CHAINS="$(SCAN_CHAINS)" scripts/scan_flush.sh,scan_flush)

# All of them, each run whatever the others gave
measure:
	@failed=""; \
	for target in measure-utilization measure-clocks measure-hold measure-units measure-area scan-flush; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: failed:$$failed"; exit 1; fi; \
	echo "measure: all passed"

# Release 1.2's measurements of a routed database; each run alone, none of them part of 'measure'
#   CLOCK_SPEF          SPEF for the clock network's wire capacitance (default: beside MEASURE_ODB)
#   CLOCK_CORNER        corner of the clock network's Liberty and SPEF (default: typ)
#   CLOCK_LIST          list of the clock network's cells that measure-clock-tree writes and measure-power reads
#   POWER_REPORT        sign-off's power report of the database (power/instances.tsv)
#   POWER_JSON          sign-off's report.json of the same run, whose figures the groups are set beside (optional)
#   CLOCK_POWER_MAX_MW  bound on the clock network's power in mW (optional)
CLOCK_SPEF ?=
CLOCK_CORNER ?= typ
CLOCK_LIST ?= $(MEASURE_OUT)/clock_network.txt
POWER_REPORT ?=
POWER_JSON ?=
CLOCK_POWER_MAX_MW ?=

.PHONY: measure-clock-tree measure-power measure-ties measure-repair

measure-clock-tree:
	@$(call measure_run,scripts/measure_clock_tree.tcl $(if $(CLOCK_SPEF),-spef $(CLOCK_SPEF)) -corner $(CLOCK_CORNER) \
		-list $(CLOCK_LIST) $(MEASURE_ODB),clock_tree)

# The clock network's list comes from measure-clock-tree, run first in the same call
measure-power: measure-clock-tree
	@test -n "$(POWER_REPORT)" || { echo "measure-power: POWER_REPORT (sign-off's power/instances.tsv) not given"; exit 1; }
	@$(call measure_run,python3 scripts/measure_power.py $(POWER_REPORT) $(CLOCK_LIST) \
		$(if $(POWER_JSON),--report-json $(POWER_JSON)) $(if $(CLOCK_POWER_MAX_MW),--clock-max-mw $(CLOCK_POWER_MAX_MW)),power)

measure-ties:
	@$(call measure_run,scripts/measure_ties.tcl $(MEASURE_ODB),ties)

measure-repair:
	@$(call measure_run,scripts/measure_repair.tcl $(MEASURE_ODB),repair)
