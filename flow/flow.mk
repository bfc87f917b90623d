# ============================================================================
# flow.mk : synthesis, floorplan and placement of the scheduler
# ============================================================================

PROJECT_DIR   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# ----------------------------------------------------------------------------
# Sources and folders
# ----------------------------------------------------------------------------

RTL_SOURCES    = $(filter-out $(PROJECT_DIR)/rtl/sim/%,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
FLOW_SDC      ?= $(PROJECT_DIR)/constraints/scheduler_func.sdc

# The real path of the build folder, which may be a link
BUILD_DIR      = $(or $(realpath $(PROJECT_DIR)/build),$(PROJECT_DIR)/build)
LONGLIFE_TCL   = $(BUILD_DIR)/longlife/longlife.tcl

SYNTH_DIR      = $(PROJECT_DIR)/build/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/scheduler.v
SYNTH_STAGES   = $(SYNTH_DIR)/stages

FLOW_WORK     ?= $(PROJECT_DIR)/build/flow
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/scheduler/base
FLOW_LOGS      = $(FLOW_WORK)/logs/asap7/scheduler/base
FLOW_REPORTS   = $(FLOW_WORK)/reports/asap7/scheduler/base

# Seven threads on fixed cores, so that runs of others keep theirs. A run
# repeats exactly only at the same thread count, and the runs of release 1.1
# were made at seven.
FLOW_THREADS  ?= 7
FLOW_CPUS     ?= 8-14
PIN_CPUS       = taskset -c $(FLOW_CPUS)

# The platform sets its own list of cells not to use, so the flow's list is
# given on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*

FLOW_MAKE      = $(PIN_CPUS) $(MAKE) --no-print-directory -C $(FLOW_WORK) \
                 -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
                 WORK_HOME=$(FLOW_WORK) \
                 SDC_FILE=$(FLOW_SDC) \
                 NUM_CORES=$(FLOW_THREADS) \
                 DONT_USE_CELLS="$(FLOW_DONT_USE)" \
                 $(FLOW_TOOLS)

include $(PROJECT_DIR)/tools/tools.mk

FLOW_SETTINGS  = $(PROJECT_DIR)/flow/config.mk
FLOORPLAN_TCL  = $(addprefix $(PROJECT_DIR)/flow/,floorplan.tcl scan_insert.tcl pins.tcl macro_place.tcl \
                   regions.tcl pdn.tcl fastroute.tcl)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(LONGLIFE_TCL): $(PROJECT_DIR)/scripts/longlife_setup.tcl
	tclsh $(PROJECT_DIR)/scripts/longlife_setup.tcl

SYNTH_ENV      = SYNTH_TOP=scheduler SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(FLOW_SDC) \
                 NUM_CORES=$(FLOW_THREADS) CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints \
                 LONGLIFE_TCL=$(LONGLIFE_TCL)

$(SYNTH_NETLIST): $(RTL_SOURCES) $(FLOW_SDC) $(SYNTH_SCRIPT) $(LONGLIFE_TCL)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_OUT=$(SYNTH_DIR) $(PIN_CPUS) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1
	grep -A3 "cells$$" $(SYNTH_DIR)/cells.rpt | head -4

# Cells by unit, from a run that keeps the units apart
SYNTH_UNITS    = request_ingress counter_bank request_matrix matcher egress_credit grant_egress \
                 cell_bus_stage apb_bridge control_registers slot_timer synchronizer

.PHONY: synth-units
synth-units: $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_DIR)/units
	$(SYNTH_ENV) SYNTH_OUT=$(SYNTH_DIR)/units SYNTH_UNITS="$(SYNTH_UNITS)" \
	  $(PIN_CPUS) $(SYNTH_RUN) > $(SYNTH_DIR)/units/synth.log 2>&1
	awk '/^=== /{unit = $$2} / cells$$/{print unit, $$1}' $(SYNTH_DIR)/units/cells.rpt

# ----------------------------------------------------------------------------
# Floorplan: outline, scan swap, pins, macros, fences, taps, grid
# ----------------------------------------------------------------------------

.PHONY: floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_SETTINGS)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_synth.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_TCL)
	$(FLOW_MAKE) do-floorplan

# ----------------------------------------------------------------------------
# Placement: global placement with scan stitching, repair, detailed placement
# ----------------------------------------------------------------------------

.PHONY: global-place place
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/scheduler_place.png check-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PROJECT_DIR)/flow/scan_stitch.tcl \
                                  $(FLOW_TOOL_HOOKS)
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(addprefix $(PROJECT_DIR)/flow/,resize_setup.tcl \
                              port_buffers.tcl driver_sizing.tcl)
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(FLOW_MAKE) RUN_SCRIPT=$(PROJECT_DIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report run

# ----------------------------------------------------------------------------
# Clock tree: tree from the ports, repair at both corners
# ----------------------------------------------------------------------------

REPAIR_MODES_TCL ?= $(PROJECT_DIR)/flow/modes.tcl
CTS_TCL        = $(addprefix $(PROJECT_DIR)/flow/,clock_tree.tcl cts_repair.tcl scan_reorder.tcl \
                   driver_sizing.tcl sram_inputs.tcl port_hold.tcl modes.tcl) $(REPAIR_MODES_TCL)
REPORT_STAGE   = $(FLOW_MAKE) RUN_SCRIPT=$(PROJECT_DIR)/flow/report_stage.tcl

.PHONY: cts
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_TCL) $(FLOW_CTS_HOOKS)
	$(FLOW_MAKE) do-4_1_cts do-4_cts
	$(REPORT_STAGE) REPORT_STAGE=4_cts REPORT_PARASITICS=placement RUN_LOG_NAME_STEM=4_report run

# ----------------------------------------------------------------------------
# Routing: global route with repair, decap, detailed route, filler cells
# ----------------------------------------------------------------------------

.PHONY: global-route route
global-route: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(addprefix $(PROJECT_DIR)/flow/,fastroute.tcl global_route.tcl modes.tcl \
                                driver_sizing.tcl flop_downsizing.tcl port_hold.tcl) $(REPAIR_MODES_TCL) \
                                $(POST_GLOBAL_ROUTE_TCL)
	$(FLOW_MAKE) do-5_1_grt
	$(REPORT_STAGE) REPORT_STAGE=5_1_grt REPORT_PARASITICS=global_routing RUN_LOG_NAME_STEM=5_1_report run

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(PROJECT_DIR)/flow/decap.tcl
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Worst slack of each mode at each corner, each with its own derates, after
# the tree and after global routing
REPORT_CORNERS = $(FLOW_MAKE) RUN_SCRIPT=$(PROJECT_DIR)/flow/report_corners.tcl

.PHONY: corner-reports
corner-reports: $(FLOW_RESULTS)/5_1_grt.odb $(PROJECT_DIR)/flow/report_corners.tcl
	$(REPORT_CORNERS) REPORT_STAGE=4_cts REPORT_PARASITICS=placement RUN_LOG_NAME_STEM=4_corners run
	$(REPORT_CORNERS) REPORT_STAGE=5_1_grt REPORT_PARASITICS=global_routing RUN_LOG_NAME_STEM=5_1_corners run

# ----------------------------------------------------------------------------
# Final: fill, final database and DEF ahead of extraction, GDS
# ----------------------------------------------------------------------------

.PHONY: gds
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds
	$(REPORT_STAGE) REPORT_STAGE=6_final REPORT_PARASITICS=extraction RUN_LOG_NAME_STEM=6_report_stage run

# ----------------------------------------------------------------------------
# Checks after global placement
# ----------------------------------------------------------------------------

# ci-flow stops at global placement and fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro, an unconnected supply or
# a miss of the floorplan and scan targets. Cells in keep-outs are judged only
# once placement is legal.
FLOORPLAN_CHECK = python3 $(PROJECT_DIR)/scripts/check_floorplan.py --settings $(PROJECT_DIR)/flow/config.mk \
                  --start $(FLOW_RESULTS)/2_floorplan.odb.def \
                  $(addprefix --lef $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                    asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)

.PHONY: ci-flow check-floorplan
ci-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_MAKE) RUN_SCRIPT=$(PROJECT_DIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_checks \
	  CHECK_STAGE=3_3_place_gp run
	$(FLOW_MAKE) 2_floorplan.odb.def 3_3_place_gp.odb.def
	$(FLOORPLAN_CHECK) --def $(FLOW_RESULTS)/3_3_place_gp.odb.def

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) 2_floorplan.odb.def 3_place.odb.def
	$(FLOORPLAN_CHECK) --def $(FLOW_RESULTS)/3_place.odb.def --legal

# ----------------------------------------------------------------------------
# Placed instances by class
# ----------------------------------------------------------------------------

CELL_CLASSES_RUN ?= $(notdir $(FLOW_WORK))

.PHONY: cell-classes
cell-classes: $(FLOW_RESULTS)/6_final.gds
	python3 $(PROJECT_DIR)/scripts/cell_classes.py --synthesized $(FLOW_RESULTS)/1_synth.v \
	  --def $(FLOW_RESULTS)/6_final.def --run $(CELL_CLASSES_RUN) | tee $(FLOW_REPORTS)/cell_classes.rpt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

$(FLOW_WORK)/scheduler_place.png: $(FLOW_RESULTS)/3_place.odb $(PROJECT_DIR)/flow/picture.tcl
	$(FLOW_MAKE) 3_place.odb.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_RESULTS)/3_place.odb.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.12 \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash $(PROJECT_DIR)/flow/picture.tcl \
	  > $(FLOW_LOGS)/3_picture.log 2>&1

# The routed design in full, and about 600 pixels wide for the README
.PHONY: pictures
pictures: $(FLOW_WORK)/scheduler_final.png $(FLOW_WORK)/scheduler_final_small.png

$(FLOW_WORK)/scheduler_final.png: $(FLOW_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.12 \
	  FLOW_HOME=$(FLOW_HOME) $(PIN_CPUS) openroad -exit -no_splash $(PROJECT_DIR)/flow/picture.tcl \
	  > $(FLOW_LOGS)/6_picture.log 2>&1

$(FLOW_WORK)/scheduler_final_small.png: $(FLOW_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.35 \
	  FLOW_HOME=$(FLOW_HOME) $(PIN_CPUS) openroad -exit -no_splash $(PROJECT_DIR)/flow/picture.tcl \
	  > $(FLOW_LOGS)/6_picture_small.log 2>&1
