# MEMC block: model, bench, flow and sign-off

PYTHON ?= /usr/bin/python3
comma := ,
SIGNOFF ?= signoff
NUM_CORES ?= 4

.PHONY: all test ci model-test cases bench bench-720p xcheck crosskit lock signoff

all: test

include flow/flow.mk
include flow/sky130.mk
include flow/measure.mk
include flow/handoff.mk
include flow/eco1.mk
include flow/eco1_checks.mk
include flow/v12.mk

# Reference model and its cases
model-test:
	$(PYTHON) -m pytest -q model scripts/test_spef_open_nets.py

cases:
	$(PYTHON) model/gen_cases.py

# Testbench on the RTL, outside sign-off
bench:
	scripts/sim_bench.sh

# Full 720p workload on the RTL, outside test and ci: three frames of 160 x 90 blocks from reset, the first on
# the reset configuration, written from the model into BENCH_720P_OUT and compared beat for beat
BENCH_720P_OUT ?= build/bench-720p
BENCH_720P_SEED ?= 720
bench-720p:
	PYTHON=$(PYTHON) scripts/bench_720p.sh --out $(BENCH_720P_OUT) --seed $(BENCH_720P_SEED)

# Four-state reset check in Icarus
xcheck:
	scripts/xcheck.sh

# Same bench on the IHP netlist and the sky130 reference netlist, transactions compared
crosskit: sky130
	scripts/crosskit.sh

lock:
	$(SIGNOFF) lock

# Formal proofs that surviving mutants change no output (tests/formal), outside sign-off
prove-mutants:
	scripts/prove_mutants.sh

# What CI runs on every landing: the lock, design and bench checks of every release (releases 1.1 and 1.2 share
# their sources, the patched copy), and release 1.2's flow through placement with its placement, floorplan and scan
# checks and its early sign-off. Releases 1.0 and 1.1 are placed only by make signoff.
test: model-test
	$(SIGNOFF) run signoff/memc.toml --only lock,design,bench,coverage,mutants
	$(MAKE) eco1-src
	$(SIGNOFF) run signoff/memc_eco1.toml --only design,bench,coverage,mutants --out build/signoff-eco1-function
	$(SIGNOFF) run signoff/memc_v12.toml --only design,bench --out build/signoff-v12-function
	$(MAKE) v12-place
	$(MAKE) v12-place-checks
	$(SIGNOFF) run signoff/memc_v12.toml --early build/v12/results/ihp-sg13g2/memc/base/3_place.odb \
		--out build/signoff-v12-early

ci: test

# Full sign-off from a clean build of all three releases, in two phases of parallel lanes, each lane with NUM_CORES
# threads (two lanes in the first phase, three in the second). Every lane runs whatever the ones before gave, writes
# its failed steps and its time to build/signoff-lanes, and the target fails if any step failed.
#   build-10   release 1.0: the flow, its ECO rounds on the routed database, the sky130 reference
#   build-12   release 1.1's sources (the patched copy), their synthesis (files.synth of releases 1.1 and 1.2) and
#              sky130 reference, then release 1.2's flow and repair rounds (flow/v12.mk)
#   lane-10    release 1.0: placement and floorplan checks, sign-off (signoff/memc.toml), the sky130 reference's
#              sign-off, four-state reset and cross-kit checks, measurements and scan flush, hand-off views
#   lane-11    release 1.1: the functional ECO on release 1.0's routed database, its sign-off
#              (signoff/memc_eco1.toml), its slack against sign-off's, its own checks, the case of design review R17
#              on both RTLs and its proof, its hand-off views
#   lane-12    release 1.2: its sign-off (signoff/memc_v12.toml, whose frozen start is release 1.0's routed
#              database), its own checks, its clock network's power from the sign-off report, its hand-off views
# SIGNOFF_ARGS goes to the three sign-off runs, which apply the release bars (nothing may be open) unless it is set
# otherwise (SIGNOFF_ARGS=--record renews the three rows of runs/signoff.csv); SIGNOFF_ARGS_12 goes to release
# 1.2's alone. The release bars compare the run's figures with its row, and the sign-off refuses --record with
# --release: a configuration's first row is written by a run of its own (signoff run signoff/memc_v12.toml --record
# on a build of the same thread count). Each sign-off run takes NUM_CORES cores.
SIGNOFF_ARGS ?= --release
SIGNOFF_ARGS_12 ?=
SIGNOFF_LANES_DIR = $(MEMC_ROOT)/build/signoff-lanes
# A step of a lane: runs the command, and on failure adds the step's name to the lane's list. The lanes run side by
# side under make -j, but the steps within a lane run one make at a time (-j1): the flow's own makefile, given job
# slots, starts its synthesis and floorplan recipes twice at once (a clean run of this target at commit 2a4aaa6
# failed so in its first minutes: a missing floorplan constraint file, and two syntheses writing one memory list)
LANE_MAKE = $(MAKE) -j1
lane_step = $(1) || echo "$(2)" >> $(SIGNOFF_LANES_DIR)/$(3).failed
.PHONY: signoff signoff-build-10 signoff-build-12 signoff-lane-10 signoff-lane-11 signoff-lane-12
signoff:
	rm -rf $(SIGNOFF_LANES_DIR)
	mkdir -p $(SIGNOFF_LANES_DIR)
	-$(MAKE) --no-print-directory -j2 signoff-build-10 signoff-build-12
	-$(MAKE) --no-print-directory -j3 signoff-lane-10 signoff-lane-11 signoff-lane-12
	@cat $(SIGNOFF_LANES_DIR)/*.time; \
	failed=$$(cat $(SIGNOFF_LANES_DIR)/*.failed 2>/dev/null | tr '\n' ' '); \
	for part in build-10 build-12 lane-10 lane-11 lane-12; do \
		test -f $(SIGNOFF_LANES_DIR)/$$part.time || failed="$$failed $$part-did-not-end"; \
	done; \
	if [ -n "$$(echo $$failed)" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-build-10:
	@start=$$(date +%s); \
	$(call lane_step,$(LANE_MAKE) finish,finish,build-10); \
	$(call lane_step,$(LANE_MAKE) eco,eco,build-10); \
	$(call lane_step,$(LANE_MAKE) sky130,sky130,build-10); \
	echo "build-10 (release 1.0 flow, ECO rounds, sky130 reference): $$(( ($$(date +%s) - start) / 60 )) min" \
		> $(SIGNOFF_LANES_DIR)/build-10.time

signoff-build-12:
	@start=$$(date +%s); \
	$(call lane_step,$(LANE_MAKE) eco1-synth && $(LANE_MAKE) --no-print-directory -C $(ECO1_SRC) sky130 NUM_CORES=$(NUM_CORES),sources-1.1,build-12); \
	$(call lane_step,$(LANE_MAKE) v12,v12-flow,build-12); \
	echo "build-12 (release 1.1's sources, synthesis and sky130 reference, release 1.2 flow and repair rounds): $$(( ($$(date +%s) - start) / 60 )) min" \
		> $(SIGNOFF_LANES_DIR)/build-12.time

signoff-lane-10:
	@start=$$(date +%s); \
	$(call lane_step,$(LANE_MAKE) flow-check floorplan-check,placement-checks,lane-10); \
	$(call lane_step,$(SIGNOFF) run signoff/memc.toml -j $(NUM_CORES) $(SIGNOFF_ARGS),sign-off,lane-10); \
	$(call lane_step,$(SIGNOFF) run signoff/memc_sky130.toml -j $(NUM_CORES) --only design$(comma)bench$(comma)size$(comma)goals --out build/signoff-sky130,sky130-sign-off,lane-10); \
	$(call lane_step,$(LANE_MAKE) xcheck crosskit,xcheck-crosskit,lane-10); \
	$(call lane_step,$(LANE_MAKE) measure scan-flush MEASURE_ODB=$(MEMC_WORK)/results/ihp-sg13g2/memc/eco/6_final.odb \
		AREA_SECOND_ODB=$(MEMC_WORK)/results/ihp-sg13g2/memc/base/6_final.odb \
		SCAN_NETLIST=$(MEMC_WORK)/results/ihp-sg13g2/memc/eco/6_final.v,measure,lane-10); \
	$(call lane_step,$(LANE_MAKE) handoff HANDOFF_RELEASE=1.0,handoff,lane-10); \
	echo "lane-10 (release 1.0 sign-off, checks, hand-off): $$(( ($$(date +%s) - start) / 60 )) min" \
		> $(SIGNOFF_LANES_DIR)/lane-10.time

signoff-lane-11:
	@start=$$(date +%s); \
	$(call lane_step,$(LANE_MAKE) eco1,eco1,lane-11); \
	$(call lane_step,$(SIGNOFF) run signoff/memc_eco1.toml -j $(NUM_CORES) $(SIGNOFF_ARGS),sign-off-eco1,lane-11); \
	$(call lane_step,$(LANE_MAKE) eco1-slack,eco1-slack,lane-11); \
	$(call lane_step,SCAN_OUT=$(MEMC_ROOT)/build/verif-eco1/scan $(LANE_MAKE) eco1-checks,eco1-checks,lane-11); \
	$(call lane_step,$(LANE_MAKE) eco1-case eco1-prove,eco1-case-prove,lane-11); \
	$(call lane_step,$(LANE_MAKE) eco1-handoff,eco1-handoff,lane-11); \
	echo "lane-11 (release 1.1 ECO, sign-off, checks, hand-off): $$(( ($$(date +%s) - start) / 60 )) min" \
		> $(SIGNOFF_LANES_DIR)/lane-11.time

signoff-lane-12:
	@start=$$(date +%s); \
	$(call lane_step,$(SIGNOFF) run signoff/memc_v12.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) $(SIGNOFF_ARGS_12),sign-off-v12,lane-12); \
	$(call lane_step,$(LANE_MAKE) v12-checks,v12-checks,lane-12); \
	$(call lane_step,$(LANE_MAKE) v12-power,v12-power,lane-12); \
	$(call lane_step,$(LANE_MAKE) handoff HANDOFF_RELEASE=1.2,handoff-v12,lane-12); \
	echo "lane-12 (release 1.2 sign-off, checks, clock power, hand-off): $$(( ($$(date +%s) - start) / 60 )) min" \
		> $(SIGNOFF_LANES_DIR)/lane-12.time
