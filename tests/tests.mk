# ============================================================================
# tests.mk : unit testbenches and top-level runs at other depths
# ============================================================================

TESTS_DIR         = $(BUILD_DIR)/tests
TEST_CPUS        ?= 0-3
TEST_PIN          = taskset -c $(TEST_CPUS)
TEST_CASES_DIR    = $(PROJECT_DIR)/tests/cases

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------

# Every bench runs at the depth it is written for, and a bench with a
# QUEUE_DEPTH parameter runs again at the frozen depth of 4. A run fails on a
# nonzero exit, an error line or a missing pass line. A failing run that
# tests/unit/README.rst lists is printed as a MISS line, and it fails the
# target only with UNIT_STRICT set.
UNIT_DIR          = $(TESTS_DIR)/unit
UNIT_SOURCES      = $(RTL_SOURCES) $(wildcard $(PROJECT_DIR)/rtl/sim/*.sv)
UNIT_STRICT      ?=
UNIT_RUNS         = $(TEST_PIN) python3 $(PROJECT_DIR)/tests/unit_runs.py --sim "$(SIM_CHECK)" \
                    --top-option=$(SIM_TOP) --parameter-option=$(SIM_PARAMETER) $(if $(UNIT_STRICT),--strict)

.PHONY: unit unit-case
unit:
	$(UNIT_RUNS) --benches $(PROJECT_DIR)/tests/unit --misses $(PROJECT_DIR)/tests/unit/README.rst \
	  --work $(UNIT_DIR) $(UNIT_SOURCES)

# Benches that must not pass, with a README that lists one as a miss
unit-case:
	$(UNIT_RUNS) --benches $(TEST_CASES_DIR)/unit --misses $(TEST_CASES_DIR)/unit/README.rst \
	  --work $(TESTS_DIR)/unit_case $(UNIT_SOURCES)

# ----------------------------------------------------------------------------
# Top-level bench at other queue depths
# ----------------------------------------------------------------------------

# The first depth is the reference. Every figure that a run prints there must
# be printed with the same value at the other depths.
DEPTHS_DIR        = $(TESTS_DIR)/depths
DEPTHS           ?= 4 8 16
DEPTH_RUNS        = workload=+test=workload latency=+test=latency random=+test=random
DEPTH_FIGURES     = grants_per_slot updates_per_slot uncontended_latency_cycles
DEPTH_COMPARE     = $(TEST_PIN) python3 $(PROJECT_DIR)/tests/depth_runs.py --depths $(DEPTHS) \
                    $(addprefix --run ,$(DEPTH_RUNS)) --figures $(DEPTH_FIGURES)

.PHONY: depths depths-case
depths:
	$(DEPTH_COMPARE) --sim "$(SIM_CHECK)" --top-option=$(SIM_TOP) --parameter-option=$(SIM_PARAMETER) \
	  --root $(PROJECT_DIR) --sources $(PROJECT_DIR)/tb/bench.f --depth-source $(PROJECT_DIR)/tests/queue_depth.sv \
	  --work $(DEPTHS_DIR)

# The logs of the other depths with one figure changed and one removed
depths-case: depths
	rm -rf $(TESTS_DIR)/depths_case
	mkdir -p $(TESTS_DIR)/depths_case
	cp $(DEPTHS_DIR)/*.log $(TESTS_DIR)/depths_case
	for depth in $(wordlist 2,$(words $(DEPTHS)),$(DEPTHS)); do \
	  sed -i -f $(TEST_CASES_DIR)/depth_figures.sed $(TESTS_DIR)/depths_case/*_depth$$depth.log; \
	done
	$(DEPTH_COMPARE) --work $(TESTS_DIR)/depths_case
