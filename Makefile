# MEMC block: model, bench, flow and sign-off

PYTHON ?= /usr/bin/python3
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
	$(PYTHON) -m pytest -q model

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

# Full sign-off from a clean build. Release 1.0: the flow, its ECO on the routed database, the sky130 reference, the
# placement and floorplan checks on the placed database, the sign-off command and the project's own checks, then the
# hand-off views. Release 1.1: the functional ECO on release 1.0's routed database (flow/eco1.mk), its sign-off
# configuration (signoff/memc_eco1.toml), its slack by kind of check, its own checks, the case of design review R17
# on both RTLs and its proof (flow/eco1.mk), and its hand-off views (flow/eco1_checks.mk). Each step after the ECO
# runs whatever the ones before gave, and the target fails if any failed. SIGNOFF_ARGS goes to both sign-off runs
# (--record to renew runs/signoff.csv).
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) finish
	$(MAKE) eco
	$(MAKE) sky130
	@failed=""; \
	$(MAKE) flow-check floorplan-check || failed="$$failed placement-checks"; \
	$(SIGNOFF) run signoff/memc.toml $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	$(SIGNOFF) run signoff/memc_sky130.toml --only design,bench,size,goals --out build/signoff-sky130 \
		|| failed="$$failed sky130-sign-off"; \
	$(MAKE) xcheck crosskit || failed="$$failed xcheck-crosskit"; \
	$(MAKE) measure scan-flush MEASURE_ODB=$(MEMC_WORK)/results/ihp-sg13g2/memc/eco/6_final.odb \
		AREA_SECOND_ODB=$(MEMC_WORK)/results/ihp-sg13g2/memc/base/6_final.odb \
		SCAN_NETLIST=$(MEMC_WORK)/results/ihp-sg13g2/memc/eco/6_final.v || failed="$$failed measure"; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	$(MAKE) eco1 || failed="$$failed eco1"; \
	$(SIGNOFF) run signoff/memc_eco1.toml $(SIGNOFF_ARGS) || failed="$$failed sign-off-eco1"; \
	$(MAKE) eco1-slack || failed="$$failed eco1-slack"; \
	$(MAKE) eco1-checks || failed="$$failed eco1-checks"; \
	$(MAKE) eco1-case eco1-prove || failed="$$failed eco1-case-prove"; \
	$(MAKE) eco1-handoff || failed="$$failed eco1-handoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
