# Outside the build: the top Makefile does not include this file. It runs at commit d3a62ce, where the tree holds
# release 1.0's sources that eco/*.patch apply to.
# Release 1.1: the functional ECO of design review R17 on release 1.0's routed database.
#   eco1-src    the project's sources with eco/*.patch applied, in build/eco1/src (scripts/eco1_source.sh)
#   eco1-synth  synthesis of the patched RTL in that copy, with release 1.0's flow (files.synth of the ECO)
#   eco1        the ECO stage (flow/ihp/eco1.tcl) on the variant eco's 6_final.odb, as the variant eco1, then its
#               final report and GDS
# Release 1.0's sources, flow and databases are read, never written.

ECO1_SRC = $(MEMC_ROOT)/build/eco1/src
# The copy's synthesis netlist, kept in build/eco1 and replaced only when its content changed, so that the ECO stage
# is made again when the patched design changes and not when the copy is only made again
ECO1_SRC_SYNTH = $(ECO1_SRC)/build/memc/results/ihp-sg13g2/memc/base/1_2_yosys.v
ECO1_SYNTH = $(MEMC_ROOT)/build/eco1/1_2_yosys.v
ECO1_INPUT = $(MEMC_WORK)/results/ihp-sg13g2/memc/eco/6_final.odb
ECO1_RESULTS = $(MEMC_WORK)/results/ihp-sg13g2/memc/eco1
ECO1_REPORTS = $(MEMC_WORK)/reports/ihp-sg13g2/memc/eco1
# Release 1.0's scan chain report; the ECO keeps every chain and renames one register in it
ECO1_CHAINS_BASE = $(MEMC_WORK)/reports/ihp-sg13g2/memc/base/scan_chains.txt

.PHONY: eco1-src eco1-synth eco1

eco1-src:
	scripts/eco1_source.sh

eco1-synth: eco1-src
	$(MAKE) --no-print-directory -C $(ECO1_SRC) synth NUM_CORES=$(NUM_CORES)
	cmp -s $(ECO1_SRC_SYNTH) $(ECO1_SYNTH) || cp $(ECO1_SRC_SYNTH) $(ECO1_SYNTH)

eco1: eco1-synth $(ECO1_RESULTS)/6_final.odb $(ECO1_REPORTS)/scan_chains.txt

# The scan chain report of the ECO: release 1.0's, with the register's new name (flow/ihp/eco1.tcl); the line
# must be there once before and once after
$(ECO1_REPORTS)/scan_chains.txt: $(ECO1_CHAINS_BASE) $(ECO1_RESULTS)/6_final.odb
	mkdir -p $(ECO1_REPORTS)
	test $$(grep -c ' u_curblk\.full_q\[1\]\$$_DFF_PN0_$$' $<) -eq 1
	sed 's/ u_curblk\.full_q\[1\]\$$_DFF_PN0_$$/ u_curblk.full_q[1]$$_DFF_PN1_/' $< > $@.tmp
	test $$(grep -c ' u_curblk\.full_q\[1\]\$$_DFF_PN1_$$' $@.tmp) -eq 1
	mv $@.tmp $@

$(ECO1_RESULTS)/6_final.odb: $(ECO1_INPUT) $(ECO1_SYNTH) $(MEMC_ROOT)/flow/ihp/eco1.tcl
	$(MEMC_ORFS) FLOW_VARIANT=eco1 MEMC_EXTRACT_ODB=$(ECO1_INPUT) \
		MEMC_EXTRACT_DIR=$(ECO1_RESULTS)/parasitics_before CORNERS="slow typ fast" \
		RUN_SCRIPT=$(MEMC_ROOT)/flow/ihp/extract_spef.tcl RUN_LOG_NAME_STEM=6_0_extract run
	$(MEMC_ORFS) FLOW_VARIANT=eco1 MEMC_ECO_INPUT=$(ECO1_INPUT) MEMC_ECO1_SYNTH=$(ECO1_SYNTH) \
		CORNERS="slow typ fast" RUN_SCRIPT=$(MEMC_ROOT)/flow/ihp/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 run
	test -f $(ECO1_RESULTS)/6_1_fill.odb
	grep -q '^memc eco1: done' $(MEMC_WORK)/logs/ihp-sg13g2/memc/eco1/6_0_eco1.log
	$(MEMC_ORFS) FLOW_VARIANT=eco1 do-6_report do-gds

# Worst slack of each kind of check at each corner and mode, read as sign-off reads it, on release 1.0's database
# (before, with the ECO's extraction of it) and on the ECO's (after): build/eco1/slack/{before,after}_{func,shift}.txt;
# then the table of these against both sign-off runs' slack (scripts/eco1_slack_table.py, build/eco1/slack/table.rst),
# which fails where the flow and sign-off differ by more than 20 ps: run it after both sign-off runs
ECO1_SLACK = $(MEMC_ROOT)/build/eco1/slack
ECO1_SLACK_RUN = $(MEMC_ORFS) FLOW_VARIANT=eco1 CORNERS="slow typ fast" RUN_SCRIPT=$(MEMC_ROOT)/flow/ihp/eco1_slack.tcl run
.PHONY: eco1-slack
eco1-slack:
	mkdir -p $(ECO1_SLACK)
	rm -f $(ECO1_SLACK)/*.txt
	@failed=""; \
	for mode in func shift; do \
		MEMC_SLACK_ODB=$(ECO1_INPUT) MEMC_SLACK_SPEF=$(ECO1_RESULTS)/parasitics_before MEMC_SLACK_MODE=$$mode \
			MEMC_SLACK_SDC=$(MEMC_ROOT)/constraints/memc_$$mode.sdc MEMC_SLACK_OUT=$(ECO1_SLACK)/before_$$mode.txt \
			$(ECO1_SLACK_RUN) RUN_LOG_NAME_STEM=6_eco1_slack_before_$$mode > /dev/null || failed="$$failed before_$$mode"; \
		MEMC_SLACK_ODB=$(ECO1_RESULTS)/6_final.odb MEMC_SLACK_SPEF=$(ECO1_RESULTS)/parasitics_after \
			MEMC_SLACK_MODE=$$mode MEMC_SLACK_SDC=$(MEMC_ROOT)/constraints/memc_$$mode.sdc \
			MEMC_SLACK_OUT=$(ECO1_SLACK)/after_$$mode.txt \
			$(ECO1_SLACK_RUN) RUN_LOG_NAME_STEM=6_eco1_slack_after_$$mode > /dev/null || failed="$$failed after_$$mode"; \
	done; \
	for f in before_func before_shift after_func after_shift; do \
		test $$(grep -c '^memc eco1 slack ' $(ECO1_SLACK)/$$f.txt 2>/dev/null || echo 0) -eq 18 || failed="$$failed $$f"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-slack: failed:$$failed"; exit 1; fi; \
	cat $(ECO1_SLACK)/*.txt
	python3 scripts/eco1_slack_table.py --slack $(ECO1_SLACK) > $(ECO1_SLACK)/table.rst; status=$$?; \
		cat $(ECO1_SLACK)/table.rst; exit $$status

# The case of design review R17 on release 1.0's RTL (must stop) and on release 1.1's (must pass), with release
# 1.1's bench (scripts/eco1_case.sh)
.PHONY: eco1-case
eco1-case: eco1-src
	scripts/eco1_case.sh

# Formal check of design review R17 on release 1.1's RTL (proof and covers) and release 1.0's (must fail),
# scripts/prove_r17.sh
.PHONY: eco1-prove
eco1-prove: eco1-src
	scripts/prove_r17.sh
