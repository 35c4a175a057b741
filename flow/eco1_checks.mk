# Outside the build: the top Makefile does not include this file. It runs at commit d3a62ce, where the tree holds
# release 1.0's sources that eco/*.patch apply to.
# Release 1.1's own checks, as make signoff runs release 1.0's, and the hand-off views of the ECO's database.
# Included from the top Makefile after flow/eco1.mk, whose ECO1_SRC (the sources with eco/*.patch applied) and
# ECO1_RESULTS (results of the variant eco1) it reads.
#   eco1-checks    eco1-xcheck, eco1-crosskit and eco1-measure, each run whatever the others gave; fails if any
#                  failed. make signoff runs eco1-handoff as a step of its own, as it runs handoff for release 1.0
#   eco1-xcheck    four-state reset check on the patched RTL (the copy's make xcheck)
#   eco1-crosskit  the sky130 reference synthesized from the copy (its make sky130), compared with the ECO's final
#                  netlist on scripts/crosskit.sh's workload runs and a run of the case that the bench patch adds
#   eco1-measure   measurements of the ECO's database and the scan flush test of its netlist (the copy's make measure,
#                  which runs scan-flush too)
#   eco1-handoff   hand-off views of the variant eco1 into build/handoff-eco1, then their check
#   eco1-720p      the 720p workload on the patched RTL (the copy's make bench-720p), outside eco1-checks as
#                  bench-720p is outside make signoff
# The checks read the copy as make eco1 left it, the sources that the ECO was made from, and do not make it again:
# each fails if the copy is missing or does not carry every patch of eco/. Outputs: build/verif-eco1 (xcheck,
# crosskit, measure, bench-720p) and build/handoff-eco1; the copy's own build folder holds its sky130 reference and
# the scan flush test's work (scripts/scan_flush.sh writes to build/measure/scan of the tree it runs in). Release
# 1.0's outputs (build/verif, build/measure, build/memc_sky130, build/handoff, build/bench-720p) are not written.
#   ECO1_NEW_CASE        case that the bench patch adds, run by the crosskit (default nofirst)
#   ECO1_NEW_CASE_PATCH  the patch that adds it (default eco/bench.patch); the crosskit fails while it is missing
#   ECO1_CROSSKIT_RUNS   runs of the crosskit: scripts/crosskit.sh's own two workload runs, then the new case as it
#                        comes and with vin_ held back 5,000 cycles after reset (the bench patch's +vindelay), so
#                        that the sequencer's first take comes late, the situation that the ECO's reset value is for

ECO1_CHECKS_OUT ?= $(MEMC_ROOT)/build/verif-eco1
ECO1_HANDOFF_DIR ?= $(MEMC_ROOT)/build/handoff-eco1
ECO1_HANDOFF_CONFIG ?= $(MEMC_ROOT)/signoff/memc_eco1.toml
ECO1_NEW_CASE ?= nofirst
ECO1_NEW_CASE_PATCH ?= $(MEMC_ROOT)/eco/bench.patch
ECO1_CROSSKIT_RUNS ?= "+case=workload" "+case=workload +stall=1 +seed=1" "+case=$(ECO1_NEW_CASE)" \
	"+case=$(ECO1_NEW_CASE) +vindelay=5000"
ECO1_CHECK_ODB ?= $(ECO1_RESULTS)/6_final.odb
ECO1_CHECK_NETLIST ?= $(ECO1_RESULTS)/6_final.v
# Area growth: from release 1.0's synthesis, whose instance names the routed database and so the ECO keep (the
# copy's synthesis of the patched RTL names its cells anew), to the ECO, with release 1.0's final database (the
# ECO's input) as the second database, so that the third column is the change that release 1.1 makes; release
# 1.0's measure already shows the routed base against its own ECO
ECO1_AREA_SYNTH_ODB ?= $(MEMC_WORK)/results/ihp-sg13g2/memc/base/1_synth.odb
ECO1_AREA_SECOND_ODB ?= $(MEMC_WORK)/results/ihp-sg13g2/memc/eco/6_final.odb
# The ECO's chain report (flow/eco1.mk): release 1.0's chains, with the one register under its new name
ECO1_SCAN_CHAINS ?= $(ECO1_REPORTS)/scan_chains.txt

# Shell commands of each check, for its own target and for eco1-checks; $(1) is the name in the messages.
# The copy: present, and carrying every patch of eco/ (each patch reverses cleanly on it)
eco1_copy = { test -f $(ECO1_SRC)/Makefile && test -f $(ECO1_SRC)/design.json \
		|| { echo "$(1): FAIL: no patched copy $(ECO1_SRC) (make eco1 writes it)"; false; }; } && \
	( for patch in $(MEMC_ROOT)/eco/*.patch; do \
		patch -p1 -R -f -s --dry-run -d $(ECO1_SRC) < $$patch > /dev/null 2>&1 \
			|| { echo "$(1): FAIL: the copy $(ECO1_SRC) does not carry $$patch (make eco1 makes it again)"; exit 1; }; \
	done )

eco1_xcheck = $(call eco1_copy,eco1-xcheck) && \
	XCHECK_OUT=$(ECO1_CHECKS_OUT)/xcheck $(MAKE) --no-print-directory -C $(ECO1_SRC) xcheck

eco1_crosskit = $(call eco1_copy,eco1-crosskit) && \
	{ test -f $(ECO1_NEW_CASE_PATCH) || { echo "eco1-crosskit: FAIL: no $(ECO1_NEW_CASE_PATCH), the bench change that \
	adds the case $(ECO1_NEW_CASE): release 1.1's crosskit runs that case and cannot run without it"; false; }; } && \
	( for file in meta tile vin vout pix; do \
		test -s $(ECO1_SRC)/tests/cases/$(ECO1_NEW_CASE)/$$file.hex || { echo "eco1-crosskit: FAIL: the case \
	$(ECO1_NEW_CASE) has no $$file.hex in the copy $(ECO1_SRC)"; exit 1; }; \
	done ) && \
	$(MAKE) --no-print-directory -C $(ECO1_SRC) sky130 NUM_CORES=$(NUM_CORES) && \
	CROSSKIT_OUT=$(ECO1_CHECKS_OUT)/crosskit IHP_NETLIST=$(ECO1_CHECK_NETLIST) \
		SKY130_NETLIST=$(ECO1_SRC)/build/memc_sky130/memc.v $(ECO1_SRC)/scripts/crosskit.sh $(ECO1_CROSSKIT_RUNS)

eco1_measure = $(call eco1_copy,eco1-measure) && \
	$(MAKE) --no-print-directory -C $(ECO1_SRC) measure NUM_CORES=$(NUM_CORES) MEASURE_OUT=$(ECO1_CHECKS_OUT)/measure \
		MEASURE_ODB=$(ECO1_CHECK_ODB) AREA_SYNTH_ODB=$(ECO1_AREA_SYNTH_ODB) AREA_SECOND_ODB=$(ECO1_AREA_SECOND_ODB) \
		SCAN_NETLIST=$(ECO1_CHECK_NETLIST) SCAN_CHAINS=$(ECO1_SCAN_CHAINS)

.PHONY: eco1-checks eco1-xcheck eco1-crosskit eco1-measure eco1-handoff eco1-720p

eco1-xcheck:
	@$(eco1_xcheck)

eco1-crosskit:
	@$(eco1_crosskit)

eco1-measure:
	@$(eco1_measure)

eco1-handoff:
	$(MAKE) --no-print-directory -C $(MEMC_ROOT) handoff-release HANDOFF_VARIANT=eco1 HANDOFF_DIR=$(ECO1_HANDOFF_DIR) \
		HANDOFF_SIGNOFF_CONFIG=$(ECO1_HANDOFF_CONFIG)

eco1-720p:
	@$(call eco1_copy,eco1-720p) && \
	$(MAKE) --no-print-directory -C $(ECO1_SRC) bench-720p BENCH_720P_OUT=$(ECO1_CHECKS_OUT)/bench-720p

eco1-checks:
	@failed=""; \
	( $(eco1_xcheck) ) || failed="$$failed xcheck"; \
	( $(eco1_crosskit) ) || failed="$$failed crosskit"; \
	( $(eco1_measure) ) || failed="$$failed measure"; \
	if [ -n "$$failed" ]; then echo "make eco1-checks: failed:$$failed"; exit 1; fi; \
	echo "make eco1-checks: every check passed"
