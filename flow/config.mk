# ============================================================================
# config.mk : flow settings of the scheduler on ASAP7
# ============================================================================

FLOW_DIR    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME            = scheduler
export DESIGN_NICKNAME        = scheduler
export PLATFORM               = asap7

export SYNTH_NETLIST_FILES    = $(PROJECT_DIR)/build/synth/scheduler.v
export SDC_FILE              ?= $(PROJECT_DIR)/constraints/scheduler_func.sdc

# The flow reads a copy of the constraints, which find their other files here.
# The derates are the widest of the slow and fast corners. Hooks read the
# constraints again by SCHEDULER_SDC, as the flow unsets SDC_FILE after
# synthesis.
export CONSTRAINTS_DIR        = $(PROJECT_DIR)/constraints
export LONGLIFE_CORNER        = SS FF
export SCHEDULER_SDC          = $(SDC_FILE)
export SCHEDULER_SHIFT_SDC    = $(PROJECT_DIR)/constraints/scheduler_shift.sdc

# Counter-bank SRAM
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY        = fake.*

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT is the base, and SLVT serves the critical paths.
export ASAP7_USE_VT           = LVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)scan_insert.tcl
export IO_CONSTRAINTS         = $(FLOW_DIR)pins.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)macro_place.tcl
export POST_MACRO_PLACE_TCL   = $(FLOW_DIR)regions.tcl
export PDN_TCL                = $(FLOW_DIR)pdn.tcl

# Outline frozen with the RTL, sized for 47% starting utilization at an
# aspect of 2 to 1: 385 rows by 3,850 sites with a margin of four rows and
# twenty sites. The utilization is reported against its target.
export DIE_AREA               = 0 0 210.060 106.110
export CORE_AREA              = 1.080 1.080 208.980 105.030
export FLOORPLAN_UTILIZATION  = 0.47
export FLOORPLAN_ASPECT       = 2.0

# Rows stop 1.08 um (four rows) short of each macro, which keeps cells off its
# pins' edge and its corners.
export MACRO_PLACE_HALO       = 1.08 1.08
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 1.08

# Ports are buffered at the floorplan by regions.tcl.
export DONT_BUFFER_PORTS      = 1

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export LONGLIFE_LAYERS        = $(PROJECT_DIR)/build/longlife/longlife_layers.tcl
export FASTROUTE_TCL          = $(FLOW_DIR)fastroute.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Global placement weights nets by timing but leaves the netlist alone. The
# repeaters that it adds otherwise took 10% more cell area and gave 27 ps less
# slack after placement than repair at the resize step alone.
export GPL_KEEP_OVERFLOW      = 0

export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)scan_stitch.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)resize_setup.tcl

# Drivers are sized to the data transition limit less this margin, in
# percent, before the repair buffers what sizing cannot mend. The repair at
# placement keeps the 10% margin of the repair after global routing, which
# else buffered some 1,600 nets that placement had left between 63 and 70 ps.
export DRIVER_SLEW_MARGIN     = 15
export DRIVER_SIZING_PASSES   = 2
export SLEW_MARGIN            = 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder works from both clock ports.
export PRE_CTS_TCL            = $(FLOW_DIR)clock_tree.tcl

# Repair after the tree reads the constraints again, so that the port budgets
# follow the tree, and repairs both modes at both corners.
export SKIP_CTS_REPAIR_TIMING = 1

# New branches for the port registers that one clock net may take after the
# tree is built. With the feeding nets' buffers stepped to their transition
# target below, eight held the clock transition limit (run G33) and ten did
# not (run G31, 42.4 ps at SS).
export CLOCK_BRANCH_LIMIT     = 8

# Clock buffers whose nets read slower than the 40 ps clock transition limit
# less this share, on the estimates after the branches are added, are
# stepped to stronger buffers, as the data drivers are sized to their limit
# less a margin.
export CLOCK_SLEW_MARGIN      = 10
export POST_CTS_TCL           = $(FLOW_DIR)cts_repair.tcl

# File of the modes that the repairs time behind the tree
export REPAIR_MODES_TCL      ?= $(FLOW_DIR)modes.tcl

# Setup and hold are repaired 10 ps past their limits, which covers the
# difference between the flow's estimates and sign-off's extraction.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 10

# Options of the setup and hold repairs, which the tool's settings give
export SETUP_REPAIR_OPTIONS  ?=
export HOLD_REPAIR_OPTIONS   ?=
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing reads the layers again and repairs both modes.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)global_route.tcl

# Decap goes in before detailed routing, where it cannot break spacing to
# wires. Filler cells alone fill the rows after routing.
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)decap.tcl
export FILL_CELLS             = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# The final report's drop analysis needs the grid layers' resistance.
export PRE_FINAL_REPORT_TCL   = $(LONGLIFE_LAYERS)
