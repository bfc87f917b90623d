# ============================================================================
# Makefile : build, check and sign off the scheduler
# ============================================================================

PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF      ?= signoff
CONFIG        = signoff/scheduler.toml

include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/scripts/checks.mk

.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

.PHONY: help
help:
	@echo "make bench       testbench runs on the RTL (sign-off groups lock, design, bench)"
	@echo "make model       ordering models of the counter bank and the messages"
	@echo "make synth       synthesis"
	@echo "make place       floorplan, scan and placement"
	@echo "make equivalence placed netlist proved equal to the RTL"
	@echo "make early       early sign-off of the constraints and taps"
	@echo "make xcheck      four-state run: no control output unknown after reset"
	@echo "make scan-shift  shift simulation through every scan chain"
	@echo "make layout-figures  trunk share, clocks, Vt share, utilization, slews, slack"
	@echo "make ci          what continuous integration runs"
	@echo "make signoff     every level from a clean build to GDS, then the sign-off"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench
bench:
	$(SIGNOFF) run $(CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench

.PHONY: model
model:
	$(MAKE) -C murphi

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: early
early: ci-flow
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb.def --out build/signoff/early

.PHONY: ci
ci: bench ci-flow equivalence early
