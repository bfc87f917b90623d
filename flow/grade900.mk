# ============================================================================
# grade900.mk : the scheduler's 900 MHz speed grade
# ============================================================================

# Release 1.2's RTL (the patched copy that eco.mk makes under build/eco1/src)
# is synthesized and laid out in full at 900 MHz, with the committed
# floorplan and flow, in a build folder of its own. Only the constraints
# differ, and the settings below that this grade names; every default of the
# 800 MHz levels stays as it is.

G900_NAME        = 900
G900_CONFIG      = signoff/scheduler_900.toml
G900_WORK        = $(PROJECT_DIR)/build/flow900
G900_DIR         = $(PROJECT_DIR)/build/900
G900_SYNTH_DIR   = $(G900_DIR)/synth
G900_SDC         = $(PROJECT_DIR)/constraints/scheduler_900_func.sdc
G900_SHIFT_SDC   = $(PROJECT_DIR)/constraints/scheduler_900_shift.sdc
G900_RESULTS     = $(G900_WORK)/results/asap7/scheduler/base
G900_LOGS        = $(G900_WORK)/logs/asap7/scheduler/base
G900_REPORTS     = $(G900_WORK)/reports/asap7/scheduler/base
G900_SIGNOFF_OUT = build/signoff/scheduler_900
G900_EXTRACT_OUT = build/signoff/900_extract

# Sources: release 1.2's patched copy, with the grade's own patch on top.
# The patch changes only the bench (see eco/scheduler_900.patch), so the
# RTL that the grade synthesizes is release 1.2's.
G900_PATCH       = $(PROJECT_DIR)/eco/scheduler_900.patch
G900_SOURCE_DIR  = $(G900_DIR)/src
G900_SOURCES     = $(G900_SOURCE_DIR)/.patched

.PHONY: g900-sources
g900-sources: $(G900_SOURCES)

$(G900_SOURCES): $(ECO_SOURCES) $(G900_PATCH)
	rm -rf $(G900_SOURCE_DIR)
	mkdir -p $(G900_SOURCE_DIR)
	cp -r $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/model $(ECO_SOURCE_DIR)/tb $(G900_SOURCE_DIR)
	cd $(G900_SOURCE_DIR) && patch -p1 --no-backup-if-mismatch < $(G900_PATCH)
	touch $@

# The settings that make the flow's targets build this grade. The RTL list is
# expanded when the recipe runs, once the patched copy exists.
G900_VARS        = FLOW_WORK=$(G900_WORK) SYNTH_DIR=$(G900_SYNTH_DIR) \
                   FLOW_SDC=$(G900_SDC) SCHEDULER_SHIFT_SDC=$(G900_SHIFT_SDC) \
                   SYNTH_NETLIST_FILES=$(G900_SYNTH_DIR)/scheduler.v \
                   PRE_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/global_route_900.tcl \
                   RTL_SOURCES="$$(echo $(G900_SOURCE_DIR)/rtl/*.sv)"

.PHONY: g900-synth g900-place g900-cts g900-global-route g900 g900-pictures
g900-synth: g900-sources
	$(MAKE) synth $(G900_VARS)
g900-place: g900-sources
	$(MAKE) place $(G900_VARS)
g900-cts: g900-sources
	$(MAKE) cts $(G900_VARS)
g900-global-route: g900-sources
	$(MAKE) global-route $(G900_VARS)
g900: g900-sources
	$(MAKE) place gds cell-classes $(G900_VARS) CELL_CLASSES_RUN=$(G900_NAME)
g900-pictures: g900
	$(MAKE) pictures $(G900_VARS)

# The grade's own stage scripts
$(G900_RESULTS)/5_1_grt.odb: $(PROJECT_DIR)/flow/global_route_900.tcl

# The grade's bench checks on its patched copy, at 1.111 ns
.PHONY: bench-900
bench-900: g900-sources
	$(SIGNOFF) run $(G900_CONFIG) --only $(G900_BENCH_CHECKS) --out build/signoff/bench_900

G900_BENCH_CHECKS ?= lock,design,bench
