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

# The settings that make the flow's targets build this grade. The RTL list is
# expanded when the recipe runs, once the patched copy exists.
G900_VARS        = FLOW_WORK=$(G900_WORK) SYNTH_DIR=$(G900_SYNTH_DIR) \
                   FLOW_SDC=$(G900_SDC) SCHEDULER_SHIFT_SDC=$(G900_SHIFT_SDC) \
                   SYNTH_NETLIST_FILES=$(G900_SYNTH_DIR)/scheduler.v \
                   PRE_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/global_route_900.tcl \
                   RTL_SOURCES="$$(echo $(ECO_SOURCE_DIR)/rtl/*.sv)"

.PHONY: g900-synth g900-place g900-cts g900-global-route g900 g900-pictures
g900-synth: eco-sources
	$(MAKE) synth $(G900_VARS)
g900-place: eco-sources
	$(MAKE) place $(G900_VARS)
g900-cts: eco-sources
	$(MAKE) cts $(G900_VARS)
g900-global-route: eco-sources
	$(MAKE) global-route $(G900_VARS)
g900: eco-sources
	$(MAKE) place gds cell-classes $(G900_VARS) CELL_CLASSES_RUN=$(G900_NAME)
g900-pictures: g900
	$(MAKE) pictures $(G900_VARS)

# The grade's own stage scripts
$(G900_RESULTS)/5_1_grt.odb: $(PROJECT_DIR)/flow/global_route_900.tcl
