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
