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
