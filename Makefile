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

# What CI runs on every landing: the lock, design, bench, coverage and mutant checks of the sources, and the flow
# through placement with its placement, floorplan and spare-cell checks and its early sign-off
test: model-test
	$(SIGNOFF) run signoff/memc_v13.toml --only lock,design,bench,coverage,mutants
	$(MAKE) v12-place
	$(MAKE) v12-place-checks
	$(SIGNOFF) run signoff/memc_v13.toml --early build/v12/results/ihp-sg13g2/memc/base/3_place.odb \
		--out build/signoff-early

ci: test

# Full sign-off from a clean build, in two phases of two parallel lanes, each lane with NUM_CORES threads. Every
# lane runs whatever the ones before gave, writes its failed steps and its time to build/signoff-lanes, and the
# target fails if any step failed.
#   build      the flow and its repair rounds on the routed database (flow/v12.mk)
#   reference  the sky130 reference of the same sources and its sign-off (design, bench, size, goals)
#   signoff    sign-off (signoff/memc_v13.toml), then the clock network's power from its report
#   checks     the project's own checks of the layout (make v12-checks: placement and floorplan, four-state reset,
#              cross-kit comparison, measurements and scan flush, spare cells, the router's first pass, feed
#              points), then the hand-off views
# SIGNOFF_ARGS goes to the sign-off run, which applies the release bars (nothing may be open) unless it is set
# otherwise (SIGNOFF_ARGS=--record renews the row of runs/signoff.csv). The release bars compare the run's figures
# with its row, and the sign-off refuses --record with --release. Each sign-off run takes NUM_CORES cores.
SIGNOFF_ARGS ?= --release
SIGNOFF_LANES_DIR = $(MEMC_ROOT)/build/signoff-lanes
# A step of a lane: runs the command, and on failure adds the step's name to the lane's list. The lanes run side by
# side under make -j, but the steps within a lane run one make at a time (-j1): the flow's own makefile, given job
# slots, starts its synthesis and floorplan recipes twice at once
LANE_MAKE = $(MAKE) -j1
lane_step = $(1) || echo "$(2)" >> $(SIGNOFF_LANES_DIR)/$(3).failed
lane_time = echo "$(1): $$(( ($$(date +%s) - start) / 60 )) min" > $(SIGNOFF_LANES_DIR)/$(1).time
SIGNOFF_PARTS = build reference signoff checks
.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_PARTS))
signoff:
	rm -rf $(SIGNOFF_LANES_DIR)
	mkdir -p $(SIGNOFF_LANES_DIR)
	-$(MAKE) --no-print-directory -j2 signoff-build signoff-reference
	-$(MAKE) --no-print-directory -j2 signoff-signoff signoff-checks
	@cat $(SIGNOFF_LANES_DIR)/*.time; \
	failed=$$(cat $(SIGNOFF_LANES_DIR)/*.failed 2>/dev/null | tr '\n' ' '); \
	for part in $(SIGNOFF_PARTS); do \
		test -f $(SIGNOFF_LANES_DIR)/$$part.time || failed="$$failed $$part-did-not-end"; \
	done; \
	if [ -n "$$(echo $$failed)" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-build:
	@start=$$(date +%s); \
	$(call lane_step,$(LANE_MAKE) v12,flow,build); \
	$(call lane_time,build)

signoff-reference:
	@start=$$(date +%s); \
	$(call lane_step,$(LANE_MAKE) sky130,sky130,reference); \
	$(call lane_step,$(SIGNOFF) run signoff/memc_sky130.toml -j $(NUM_CORES) --only design$(comma)bench$(comma)size$(comma)goals --out build/signoff-sky130,sky130-sign-off,reference); \
	$(call lane_time,reference)

signoff-signoff:
	@start=$$(date +%s); \
	$(call lane_step,$(SIGNOFF) run signoff/memc_v13.toml -j $(NUM_CORES) $(SIGNOFF_ARGS),sign-off,signoff); \
	$(call lane_step,$(LANE_MAKE) v12-power,power,signoff); \
	$(call lane_time,signoff)

signoff-checks:
	@start=$$(date +%s); \
	$(call lane_step,$(LANE_MAKE) v12-checks,v12-checks,checks); \
	$(call lane_step,$(LANE_MAKE) handoff,handoff,checks); \
	$(call lane_time,checks)
