# ============================================================================
# Makefile : build, check and sign off the scheduler
# ============================================================================

PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF      ?= signoff
CONFIG        = signoff/scheduler.toml

include $(PROJECT_DIR)/flow/flow.mk
include $(PROJECT_DIR)/scripts/checks.mk
include $(PROJECT_DIR)/scripts/power.mk
include $(PROJECT_DIR)/flow/eco.mk
include $(PROJECT_DIR)/flow/grade900.mk
include $(PROJECT_DIR)/flow/lowpower.mk
include $(PROJECT_DIR)/flow/spare.mk
include $(PROJECT_DIR)/flow/eco2.mk
include $(PROJECT_DIR)/flow/handoff.mk
include $(PROJECT_DIR)/tests/tests.mk

.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

.PHONY: help
help:
	@echo "make bench       testbench runs on the RTL (sign-off groups lock, design, bench)"
	@echo "make bench-eco   the same on the RTL, model and bench of release 1.2"
	@echo "make unit        unit testbenches, at their own depth and at depth 4"
	@echo "make depths      top-level runs at depths 4, 8 and 16, figures compared"
	@echo "make model       ordering models of the counter bank and the messages"
	@echo "make synth       synthesis"
	@echo "make place       floorplan, scan and placement"
	@echo "make equivalence placed netlist proved equal to the RTL"
	@echo "make equiv-routed  sign-off's equivalence check of the routed netlist"
	@echo "make early       early sign-off of the constraints and taps"
	@echo "make xcheck      four-state run: no control output unknown after reset"
	@echo "make scan-shift  shift simulation through every scan chain"
	@echo "make layout-figures  trunk share, clocks, Vt share, utilization, slews, slack"
	@echo "make power-breakdown POWER_RUN=<sign-off run folder>  power by group, unit and component"
	@echo "make power-estimate  the same before extraction, from a placed DEF and its activity"
	@echo "make ci          what continuous integration runs"
	@echo "make eco         release 1.2: the patch applied to the routed layout of release 1.1"
	@echo "make g900        the 900 MHz grade: release 1.2's RTL laid out at 900 MHz"
	@echo "make signoff-900 the 900 MHz grade from a clean build, its views and its sign-off"
	@echo "make lp          the low-power part: release 1.2's RTL laid out at 800 MHz for power"
	@echo "make signoff-lp  the low-power part from a clean build, its views and its sign-off"
	@echo "make lp-closure-case  the low-power part's closing stage on a bad input, which must stop it"
	@echo "make lp-closure-cases the same and one bad input for each other part of the stage's end check"
	@echo "make eco2        the metal-only ECO of release 1.5 on the spare base"
	@echo "make signoff-eco2  the ECO from the spare base, its views, its sign-off and the project's checks"
	@echo "make eco2-map-case  the ECO's mapping onto the spares on bad inputs, each of which must stop it"
	@echo "make eco2-window-case  the clear window's run on release 1.4's RTL (must fail) and on the ECO's (must pass)"
	@echo "make spare       the spare base: the part's routed layout with the spare set in its filler sites"
	@echo "make signoff-spare  the spare base from the part's layout, its sign-off and the project's checks"
	@echo "make spare-route-case  the held-net routing stage on bad inputs, each of which must stop it"
	@echo "make spare-report-case  the spare report on a module short of a cell, which must fail it"
	@echo "make signoff     every level from a clean build to GDS, side by side where they allow: release 1.1, the ECO,"
	@echo "                 the 900 MHz grade, the low-power part, its spare base and its metal-only ECO"
	@echo "make record      as make signoff, and record its figures in runs/signoff.csv"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: bench
bench:
	$(SIGNOFF) run $(CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench

# The ECO level's bench runs on the patched copy of the RTL, model and bench
.PHONY: bench-eco
bench-eco: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench_eco1

# The ECO of release 1.5's bench runs on its patched copy of the part's
# sources
.PHONY: bench-eco2
bench-eco2: eco2-sources
	$(SIGNOFF) run $(ECO2_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench_eco2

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
# The checks take turns on a few cores each, so they run side by side. Each
# sign-off run has a folder of its own.
CI_JOBS        ?= 4
CI_TARGETS      = bench bench-eco bench-900 bench-lp bench-eco2 eco2-window-case unit depths lockstep \
                  ci-flow equivalence early early-lp early-spare early-eco2

.PHONY: ci-targets
ci:
	$(MAKE) -k -j $(CI_JOBS) ci-targets

ci-targets: $(CI_TARGETS)

# Early sign-off of the spare base's and the ECO's constraints and taps, on
# the part's placement that early-lp makes: both levels are the part's
# layout with wires and cells added after routing
.PHONY: early-spare early-eco2
early-spare: early-lp
	$(SIGNOFF) run $(SPARE_CONFIG) --early $(LP_RESULTS)/3_3_place_gp.odb.def --out build/signoff/early_spare
early-eco2: early-lp eco2-sources
	$(SIGNOFF) run $(ECO2_CONFIG) --early $(LP_RESULTS)/3_3_place_gp.odb.def --out build/signoff/early_eco2

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_JOBS   ?= 4
SIGNOFF_FLAGS  ?=
SIGNOFF_OUT     = build/signoff/scheduler
EXTRACT_OUT     = build/signoff/extract
PROJECT_CHECKS  = xcheck scan-shift layout-figures

# The project's checks read the routed design: its netlist, its database, and
# its DEF with the parasitics that sign-off extracted. They run on the flow's
# cores.
ECO_CONFIG      = signoff/scheduler_eco1.toml
ECO_SIGNOFF_OUT = build/signoff/scheduler_eco1
ECO_EXTRACT_OUT = build/signoff/eco1_extract

FINAL_CHECKS    = CHECK_CPUS=$(FLOW_CPUS) \
                  XCHECK_NETLIST=$(FLOW_RESULTS)/6_final.v SCAN_DB=$(FLOW_RESULTS)/6_final.odb \
                  SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.rpt \
                  FIGURES_DEF=$(FLOW_RESULTS)/6_final.def \
                  FIGURES_SPEF_SS=$(PROJECT_DIR)/$(SIGNOFF_OUT)/parasitics/SS.spef \
                  FIGURES_SPEF_FF=$(PROJECT_DIR)/$(SIGNOFF_OUT)/parasitics/FF.spef

# The same checks on the ECO's layout and the patched RTL, with a chain
# report that adds the new registers to the chains of the frozen layout
ECO_CHECKS      = CHECK_CPUS=$(FLOW_CPUS) CHECKS_DIR=$(BUILD_DIR)/$(ECO_NAME)/checks \
                  RTL_SOURCES="$$(echo $(ECO_SOURCE_DIR)/rtl/*.sv)" \
                  XCHECK_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_DB=$(ECO_RESULTS)/6_final.odb \
                  SCAN_REPORT=$(ECO_SCAN_REPORT) \
                  FIGURES_DEF=$(ECO_RESULTS)/6_final.def \
                  FIGURES_SPEF_SS=$(PROJECT_DIR)/$(ECO_SIGNOFF_OUT)/parasitics/SS.spef \
                  FIGURES_SPEF_FF=$(PROJECT_DIR)/$(ECO_SIGNOFF_OUT)/parasitics/FF.spef
ECO_HANDOFF     = HANDOFF_DIR=$(BUILD_DIR)/$(ECO_NAME)/handoff HANDOFF_DEF=$(ECO_RESULTS)/6_final.def \
                  HANDOFF_GDS_SOURCE=$(ECO_RESULTS)/6_final.gds \
                  HANDOFF_PARASITICS=$(PROJECT_DIR)/$(ECO_EXTRACT_OUT)/parasitics

# The same for the 900 MHz grade, on its own layout, constraints and views
G900_CHECKS     = CHECK_CPUS=$(FLOW_CPUS) CHECKS_DIR=$(G900_DIR)/checks \
                  RTL_SOURCES="$$(echo $(G900_SOURCE_DIR)/rtl/*.sv)" \
                  XCHECK_NETLIST=$(G900_RESULTS)/6_final.v SCAN_DB=$(G900_RESULTS)/6_final.odb \
                  SCAN_REPORT=$(G900_REPORTS)/scan_chains.rpt FIGURES_SDC_STEM=scheduler_900_ \
                  FIGURES_DEF=$(G900_RESULTS)/6_final.def FIGURES_START_DEF=$(G900_RESULTS)/2_floorplan.odb.def \
                  FIGURES_SPEF_SS=$(PROJECT_DIR)/$(G900_SIGNOFF_OUT)/parasitics/SS.spef \
                  FIGURES_SPEF_FF=$(PROJECT_DIR)/$(G900_SIGNOFF_OUT)/parasitics/FF.spef
G900_HANDOFF    = HANDOFF_DIR=$(G900_DIR)/handoff HANDOFF_DEF=$(G900_RESULTS)/6_final.def \
                  HANDOFF_GDS_SOURCE=$(G900_RESULTS)/6_final.gds HANDOFF_SDC_STEM=scheduler_900_ \
                  HANDOFF_PARASITICS=$(PROJECT_DIR)/$(G900_EXTRACT_OUT)/parasitics \
                  VIEWS_DIR=$(PROJECT_DIR)/views/scheduler_900

# The same for the low-power part
LP_CHECKS       = CHECK_CPUS=$(FLOW_CPUS) CHECKS_DIR=$(LP_DIR)/checks \
                  RTL_SOURCES="$$(echo $(LP_SOURCE_DIR)/rtl/*.sv)" \
                  XCHECK_NETLIST=$(LP_FINAL)/6_final.v SCAN_DB=$(LP_FINAL)/6_final.odb \
                  SCAN_REPORT=$(LP_REPORTS)/scan_chains.rpt \
                  FIGURES_DEF=$(LP_FINAL)/6_final.def FIGURES_START_DEF=$(LP_RESULTS)/2_floorplan.odb.def \
                  FIGURES_SPEF_SS=$(PROJECT_DIR)/$(LP_SIGNOFF_OUT)/parasitics/SS.spef \
                  FIGURES_SPEF_FF=$(PROJECT_DIR)/$(LP_SIGNOFF_OUT)/parasitics/FF.spef
LP_HANDOFF      = HANDOFF_DIR=$(LP_DIR)/handoff HANDOFF_DEF=$(LP_FINAL)/6_final.def \
                  HANDOFF_GDS_SOURCE=$(LP_FINAL)/6_final.gds \
                  HANDOFF_PARASITICS=$(PROJECT_DIR)/$(LP_EXTRACT_OUT)/parasitics \
                  VIEWS_DIR=$(PROJECT_DIR)/views/scheduler_lp

# The same for the spare base, whose chains are the part's, and for the
# ECO's part, whose chains hold the spare flops that the fix uses
SPARE_CONFIG    = signoff/scheduler_spare.toml
SPARE_SIGNOFF_OUT = build/signoff/scheduler_spare
SPARE_DIR       = $(PROJECT_DIR)/build/spare
SPARE_CHECKS    = CHECK_CPUS=$(FLOW_CPUS) CHECKS_DIR=$(SPARE_DIR)/checks \
                  RTL_SOURCES="$$(echo $(LP_SOURCE_DIR)/rtl/*.sv)" \
                  XCHECK_NETLIST=$(SPARE_RESULTS)/6_final.v SCAN_DB=$(SPARE_RESULTS)/6_final.odb \
                  SCAN_REPORT=$(LP_REPORTS)/scan_chains.rpt \
                  FIGURES_DEF=$(SPARE_RESULTS)/6_final.def FIGURES_START_DEF=$(LP_RESULTS)/2_floorplan.odb.def \
                  FIGURES_SPEF_SS=$(PROJECT_DIR)/$(SPARE_SIGNOFF_OUT)/parasitics/SS.spef \
                  FIGURES_SPEF_FF=$(PROJECT_DIR)/$(SPARE_SIGNOFF_OUT)/parasitics/FF.spef
ECO2_CHECKS     = CHECK_CPUS=$(FLOW_CPUS) CHECKS_DIR=$(ECO2_DIR)/checks \
                  RTL_SOURCES="$$(echo $(ECO2_SOURCE_DIR)/rtl/*.sv)" \
                  XCHECK_NETLIST=$(ECO2_RESULTS)/6_final.v SCAN_DB=$(ECO2_RESULTS)/6_final.odb \
                  SCAN_REPORT=$(ECO2_SCAN_REPORT) \
                  FIGURES_DEF=$(ECO2_RESULTS)/6_final.def FIGURES_START_DEF=$(LP_RESULTS)/2_floorplan.odb.def \
                  FIGURES_SPEF_SS=$(PROJECT_DIR)/$(ECO2_SIGNOFF_OUT)/parasitics/SS.spef \
                  FIGURES_SPEF_FF=$(PROJECT_DIR)/$(ECO2_SIGNOFF_OUT)/parasitics/FF.spef
ECO2_HANDOFF    = HANDOFF_DIR=$(ECO2_DIR)/handoff HANDOFF_DEF=$(ECO2_RESULTS)/6_final.def \
                  HANDOFF_GDS_SOURCE=$(ECO2_RESULTS)/6_final.gds \
                  HANDOFF_PARASITICS=$(PROJECT_DIR)/$(ECO2_EXTRACT_OUT)/parasitics \
                  VIEWS_DIR=$(PROJECT_DIR)/views/scheduler_eco2

.PHONY: signoff clean-flow
clean-flow:
	rm -rf $(SYNTH_DIR) $(addprefix $(FLOW_WORK)/,results logs reports objects)

# Every level from a clean build, in one make call. Each level is built and
# then signed off: the hand-off views from sign-off's own extraction, the
# whole sign-off run, whose figures are compared with runs/signoff.csv, the
# project's checks and the read-back of the views. Levels are built side by
# side where they do not depend on each other, on BUILD_CPUS at the flow's
# fixed thread count, so that each layout repeats exactly, while sign-off
# and the checks run on RUN_CPUS. The sign-off runs take turns under a lock,
# as two at once would not fit in memory beside the builds. A failed step
# still lets the rest run, and fails the target at the end.
RELEASE_DIR     = $(BUILD_DIR)/release
RELEASE_LOCK    = $(RELEASE_DIR)/signoff.lock
RELEASE_JOBS   ?= 4
RELEASE_LEVELS  = scheduler eco1 900 lp spare eco2
BUILD_CPUS     ?= 0-6
RUN_CPUS       ?= 7-14
RELEASE_BUILD   = FLOW_CPUS=$(BUILD_CPUS)
RELEASE_RUN     = FLOW_CPUS=$(RUN_CPUS) SIGNOFF="flock $(RELEASE_LOCK) $(SIGNOFF)"

signoff: clean-flow
	rm -rf $(RELEASE_DIR) $(ECO_DIR) $(G900_DIR) $(G900_WORK) $(LP_DIR) $(LP_WORK) $(SPARE_DIR) $(ECO2_DIR)
	mkdir -p $(RELEASE_DIR)
	tclsh $(PROJECT_DIR)/scripts/longlife_setup.tcl
	-$(MAKE) -k -j $(RELEASE_JOBS) $(RELEASE_LEVELS:%=$(RELEASE_DIR)/%.signed)
	@status=0; for level in $(RELEASE_LEVELS); do \
	  result=$$(cat $(RELEASE_DIR)/$$level.signed 2>/dev/null || echo "not signed off, its build failed"); \
	  echo "release: $$level: $$result"; [ "$$result" = PASS ] || status=1; done; exit $$status

# Builds. Each level's own steps run one at a time, as in a call of its own.
$(RELEASE_DIR)/scheduler.built:
	$(MAKE) -j 1 place $(RELEASE_BUILD)
	$(MAKE) -j 1 gds pictures cell-classes $(RELEASE_BUILD)
	touch $@
$(RELEASE_DIR)/eco1.built: $(RELEASE_DIR)/scheduler.built
	$(MAKE) -j 1 eco eco-pictures $(RELEASE_BUILD)
	touch $@
$(RELEASE_DIR)/900.built: $(RELEASE_DIR)/eco1.built
	$(MAKE) -j 1 g900 g900-pictures $(RELEASE_BUILD)
	touch $@
$(RELEASE_DIR)/lp.built: $(RELEASE_DIR)/eco1.built
	$(MAKE) -j 1 lp lp-pictures $(RELEASE_BUILD)
	touch $@
$(RELEASE_DIR)/spare.built: $(RELEASE_DIR)/lp.built
	$(MAKE) -j 1 spare spare-pictures spare-report $(RELEASE_BUILD)
	touch $@
$(RELEASE_DIR)/eco2.built: $(RELEASE_DIR)/spare.built
	$(MAKE) -j 1 eco2 eco2-pictures $(RELEASE_BUILD)
	touch $@

# Sign-off of each level once it is built, its verdict written to the file
$(RELEASE_DIR)/%.signed: $(RELEASE_DIR)/%.built
	if $(MAKE) -j 1 signoff-$*-run $(RELEASE_RUN); then echo PASS > $@; else echo FAIL > $@; fi

# Release 1.1's layout, from synthesis to GDS, and its sign-off
.PHONY: signoff-scheduler-run
signoff-scheduler-run:
	$(MAKE) equiv-routed
	$(PIN_CPUS) $(SIGNOFF) run $(CONFIG) --only parasitics --out $(EXTRACT_OUT)
	$(MAKE) handoff HANDOFF_PARASITICS=$(PROJECT_DIR)/$(EXTRACT_OUT)/parasitics
	status=0; \
	$(PIN_CPUS) $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(PROJECT_CHECKS) $(FINAL_CHECKS) || status=1; \
	$(MAKE) handoff-check HANDOFF_PARASITICS=$(PROJECT_DIR)/$(EXTRACT_OUT)/parasitics || status=1; \
	exit $$status

# The ECO of release 1.2 on release 1.1's layout, which make gds builds
.PHONY: signoff-eco signoff-eco1-run
signoff-eco:
	rm -rf $(ECO_DIR) $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	$(MAKE) eco eco-pictures
	$(MAKE) signoff-eco1-run

signoff-eco1-run:
	$(PIN_CPUS) $(SIGNOFF) run $(ECO_CONFIG) --only parasitics --out $(ECO_EXTRACT_OUT)
	$(MAKE) handoff $(ECO_HANDOFF)
	status=0; \
	$(PIN_CPUS) $(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) handoff-check $(ECO_HANDOFF) || status=1; \
	exit $$status

# The 900 MHz grade from a clean build of its own: release 1.2's RTL laid out
# in full at 900 MHz, its views, its whole sign-off run against release
# 1.2's routed layout as the frozen start, the project's checks and the
# read-back of its views. Release 1.2's layout is built first where it is
# missing, as the frozen table compares with it.
.PHONY: signoff-900 signoff-900-run g900-checks
signoff-900:
	rm -rf $(G900_DIR) $(G900_WORK)
	$(MAKE) gds
	$(MAKE) eco
	$(MAKE) g900 g900-pictures
	$(MAKE) signoff-900-run

signoff-900-run:
	$(PIN_CPUS) $(SIGNOFF) run $(G900_CONFIG) --only parasitics --out $(G900_EXTRACT_OUT)
	$(MAKE) handoff $(G900_HANDOFF)
	status=0; \
	$(PIN_CPUS) $(SIGNOFF) run $(G900_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(G900_SIGNOFF_OUT) || status=1; \
	$(MAKE) g900-checks || status=1; \
	$(MAKE) handoff-check $(G900_HANDOFF) || status=1; \
	exit $$status

g900-checks: g900-sources
	$(MAKE) -k $(PROJECT_CHECKS) $(G900_CHECKS)

# The low-power part from a clean build of its own, as the 900 MHz grade
.PHONY: signoff-lp signoff-lp-run lp-checks
signoff-lp:
	rm -rf $(LP_DIR) $(LP_WORK)
	$(MAKE) gds
	$(MAKE) eco
	$(MAKE) lp lp-pictures
	$(MAKE) signoff-lp-run

signoff-lp-run:
	$(PIN_CPUS) $(SIGNOFF) run $(LP_CONFIG) --only parasitics --out $(LP_EXTRACT_OUT)
	$(MAKE) handoff $(LP_HANDOFF)
	status=0; \
	$(PIN_CPUS) $(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(LP_SIGNOFF_OUT) || status=1; \
	$(MAKE) lp-checks || status=1; \
	$(MAKE) handoff-check $(LP_HANDOFF) || status=1; \
	exit $$status

lp-checks: lp-sources
	$(MAKE) -k $(PROJECT_CHECKS) $(LP_CHECKS)

# The spare base from the part's routed layout, which is built first where
# it is missing, its whole sign-off run against that layout as the frozen
# start, and the project's checks. The base commits no views: its abstract
# and models are the part's, and the ECO's part is the one handed off.
.PHONY: signoff-spare signoff-spare-run spare-checks
signoff-spare:
	rm -rf $(SPARE_RESULTS) $(SPARE_LOGS) $(SPARE_REPORTS) $(SPARE_DIR)
	$(MAKE) lp
	$(MAKE) spare spare-pictures spare-report
	$(MAKE) signoff-spare-run

signoff-spare-run:
	status=0; \
	$(PIN_CPUS) $(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SPARE_SIGNOFF_OUT) || status=1; \
	$(MAKE) spare-checks || status=1; \
	exit $$status

spare-checks: lp-sources
	$(MAKE) -k $(PROJECT_CHECKS) $(SPARE_CHECKS)

# The ECO's part from the spare base, which is built first where it is
# missing: its views, its whole sign-off run against the base's layout as
# the frozen start, the project's checks and the read-back of its views
.PHONY: signoff-eco2 signoff-eco2-run eco2-checks
signoff-eco2:
	rm -rf $(ECO2_DIR) $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	$(MAKE) spare
	$(MAKE) eco2 eco2-pictures
	$(MAKE) signoff-eco2-run

signoff-eco2-run:
	$(PIN_CPUS) $(SIGNOFF) run $(ECO2_CONFIG) --only parasitics --out $(ECO2_EXTRACT_OUT)
	$(MAKE) handoff $(ECO2_HANDOFF)
	status=0; \
	$(PIN_CPUS) $(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco2-checks || status=1; \
	$(MAKE) handoff-check $(ECO2_HANDOFF) || status=1; \
	exit $$status

eco2-checks: eco2-sources
	$(MAKE) -k $(PROJECT_CHECKS) $(ECO2_CHECKS)

# The project's checks on the ECO's layout alone. The patched RTL is listed
# when the checks run, as the copy does not exist when make reads this file.
.PHONY: eco-checks
eco-checks:
	$(MAKE) -k $(PROJECT_CHECKS) $(ECO_CHECKS)

# Sign-off's equivalence check alone, on the routed netlist. The proof in
# make ci reads the netlist after global placement, ahead of the clock tree,
# the scan reorder and the repairs, so every routed candidate is checked here
# before its whole sign-off run.
EQUIV_OUT       = build/signoff/equiv

.PHONY: equiv-routed
equiv-routed:
	$(PIN_CPUS) $(SIGNOFF) run $(CONFIG) --only equiv --out $(EQUIV_OUT)

# The same, with the run's figures written to runs/signoff.csv in place of the
# comparison. The file is committed after a change that moves the figures.
.PHONY: record
record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record

