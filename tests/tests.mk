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

# ----------------------------------------------------------------------------
# Credit return on the grant edge
# ----------------------------------------------------------------------------

# The random run on a copy of the bench's sources with one patch: the RTL
# applies a return before the grants (also with the case at the capacity
# alone), the model does, or the directed return comes one cycle late. Each
# target fails.
BENCH_FILES       = $(shell grep -v '^//' $(PROJECT_DIR)/tb/bench.f)
CREDIT_CASES      = credit-rtl-return-first credit-rtl-return-first-capacity credit-model-return-first \
                    credit-return-late

.PHONY: $(CREDIT_CASES)
credit-rtl-return-first:           CREDIT_PATCH = egress_credit_return_first
credit-rtl-return-first-capacity:  CREDIT_PATCH = egress_credit_return_first_at_capacity
credit-model-return-first:         CREDIT_PATCH = scheduler_model_return_first
credit-return-late:                CREDIT_PATCH = scheduler_tb_return_late

$(CREDIT_CASES):
	rm -rf $(TESTS_DIR)/$@
	mkdir -p $(TESTS_DIR)/$@
	cd $(PROJECT_DIR) && cp --parents $(BENCH_FILES) $(TESTS_DIR)/$@
	patch -s -d $(TESTS_DIR)/$@ -p1 < $(TEST_CASES_DIR)/$(CREDIT_PATCH).patch
	cd $(TESTS_DIR)/$@ && $(TEST_PIN) $(SIM_CHECK) $(BENCH_FILES) $(SIM_TOP) scheduler_tb +test=random > random.log 2>&1; \
	  grep -E '^(BENCH|INFO (a return|after a return))' random.log; tail -1 random.log | grep -qx 'BENCH PASS'
