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

# ----------------------------------------------------------------------------
# Lockstep run of release 1.2 and the gated part
# ----------------------------------------------------------------------------

# Release 1.2's RTL and a renamed copy of the part's RTL run side by side on
# one stimulus, every output compared in every cycle. The part's patch must
# be named, or its copy would be release 1.2 itself.
LOCKSTEP_DIR      = $(TESTS_DIR)/lockstep
LOCKSTEP_SEEDS   ?= 1 2 3 4
LOCKSTEP_CYCLES  ?= 1000000
LOCKSTEP_FLAGS   ?=
LOCKSTEP_BENCH    = $(PROJECT_DIR)/tests/lockstep_tb.sv
LOCKSTEP_COPY     = sh $(PROJECT_DIR)/tests/lockstep_copy.sh lp
LOCKSTEP_NEEDS    = test -n "$(LP_PATCH)" || { echo "lockstep: FAIL no LP_PATCH is named"; exit 1; }

# Arguments: folder, seeds, cycles. A seed passes on exit 0 with LOCKSTEP PASS
# as its last line.
define lockstep_seeds
	cd $(1) && failed=0; for seed in $(2); do \
	  start=$$(date +%s); \
	  $(TEST_PIN) $(SIM_CHECK) $(ECO_SOURCE_DIR)/rtl/sim/*.sv $(ECO_SOURCE_DIR)/rtl/*.sv rtl_lp/*.sv \
	    $(LOCKSTEP_BENCH) $(SIM_TOP) lockstep_tb +seed=$$seed +cycles=$(3) $(LOCKSTEP_FLAGS) > seed$$seed.log 2>&1; \
	  status=$$?; \
	  grep '^LOCKSTEP' seed$$seed.log | head -20; \
	  echo "lockstep: seed $$seed ran $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 seed$$seed.log)" != "LOCKSTEP PASS" ]; then failed=$$((failed + 1)); fi; \
	done; \
	echo "lockstep: $$(( $(words $(2)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: lockstep lockstep-case
lockstep: lp-sources
	@$(LOCKSTEP_NEEDS)
	rm -rf $(LOCKSTEP_DIR)
	$(LOCKSTEP_COPY) $(LOCKSTEP_DIR)/rtl_lp $(LP_SOURCE_DIR)/rtl/*.sv
	$(call lockstep_seeds,$(LOCKSTEP_DIR),$(LOCKSTEP_SEEDS),$(LOCKSTEP_CYCLES))

# Arguments: folder, patch. A copy of the part's RTL with the patch applied,
# renamed into the folder's rtl_lp.
define lockstep_patched
	rm -rf $(1); mkdir -p $(1)/patched; \
	cp -r $(LP_SOURCE_DIR)/rtl $(1)/patched && \
	patch -s -d $(1)/patched -p1 < $(2) && \
	$(LOCKSTEP_COPY) $(1)/rtl_lp $(1)/patched/rtl/*.sv > /dev/null
endef

# Damaged copies of the part's RTL. Each run must stop on a mismatch, an
# unknown output, SRAM write or counter, a queue that is no thermometer code
# or a gate that stays shut while shifting. The first case's scan shift comes
# within 100,000 cycles, because every kind of event comes once in each round
# of five.
LOCKSTEP_CASES   ?= lockstep_write_gate_without_reset lockstep_add_gate_without_test_enable lockstep_queue_gap
LOCKSTEP_SHORT    = 100000

lockstep-case: lp-sources
	@$(LOCKSTEP_NEEDS)
	failed=0; for case in $(LOCKSTEP_CASES); do \
	  folder=$(LOCKSTEP_DIR)_case/$$case; \
	  { $(call lockstep_patched,$$folder,$(TEST_CASES_DIR)/$$case.patch); } || { failed=$$((failed + 1)); continue; }; \
	  if ( $(call lockstep_seeds,$$folder,1,$(LOCKSTEP_SHORT)) ) > $$folder/runs.txt; then \
	    echo "lockstep-case: FAIL $$case passed"; failed=$$((failed + 1)); \
	  elif line=$$(grep -m1 -E '^LOCKSTEP FAIL (core|apb|unknown|queue|scan) ' $$folder/seed1.log); then \
	    echo "lockstep-case: $$case stopped: $$line"; \
	  else \
	    echo "lockstep-case: FAIL $$case ended without a mismatch line"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# The two mutants that survived the sign-off mutant check, each on the part's
# copy. An equivalent mutant passes every seed.
LOCKSTEP_MUTANTS ?= queue_gate_entry2 counter_gate_open

.PHONY: lockstep-mutants
lockstep-mutants: lp-sources
	@$(LOCKSTEP_NEEDS)
	failed=0; for mutant in $(LOCKSTEP_MUTANTS); do \
	  folder=$(LOCKSTEP_DIR)_mutants/$$mutant; \
	  { $(call lockstep_patched,$$folder,$(PROJECT_DIR)/tests/mutants/$$mutant.patch); } || { failed=$$((failed + 1)); continue; }; \
	  echo "lockstep-mutants: $$mutant"; \
	  ( $(call lockstep_seeds,$$folder,$(LOCKSTEP_SEEDS),$(LOCKSTEP_CYCLES)) ) || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]
