# ============================================================================
# lowpower.mk : the scheduler's 800 MHz part with recovered power
# ============================================================================

# Release 1.2's RTL (the patched copy that eco.mk makes under build/eco1/src)
# is synthesized and laid out in full at 800 MHz with the committed floorplan,
# constraints and flow, in a build folder of its own, with the power settings
# below. Every default of the released levels stays as it is: each setting
# here is passed on make's command line of this part's targets only.

LP_NAME          = lp
LP_CONFIG        = signoff/scheduler_lp.toml
LP_WORK          = $(PROJECT_DIR)/build/flowlp
LP_DIR           = $(PROJECT_DIR)/build/lp
LP_SYNTH_DIR     = $(LP_DIR)/synth
LP_RESULTS       = $(LP_WORK)/results/asap7/scheduler/base
LP_LOGS          = $(LP_WORK)/logs/asap7/scheduler/base
LP_REPORTS       = $(LP_WORK)/reports/asap7/scheduler/base
# The layout that signs off: the routed layout after its closing repairs
LP_FINAL         = $(LP_WORK)/results/asap7/scheduler/closure
LP_SIGNOFF_OUT   = build/signoff/scheduler_lp
LP_EXTRACT_OUT   = build/signoff/lp_extract

# Sources: release 1.2's patched copy, with this part's clock gating on top
# (eco/scheduler_lp.patch, RTL only). The bench and the model stay release
# 1.2's.
LP_PATCH        ?= $(PROJECT_DIR)/eco/scheduler_lp.patch
LP_SOURCE_DIR    = $(LP_DIR)/src
LP_SOURCES       = $(LP_SOURCE_DIR)/.patched

.PHONY: lp-sources
lp-sources: $(LP_SOURCES)

$(LP_SOURCES): $(ECO_SOURCES) $(LP_PATCH)
	rm -rf $(LP_SOURCE_DIR)
	mkdir -p $(LP_SOURCE_DIR)
	cp -r $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/model $(ECO_SOURCE_DIR)/tb $(LP_SOURCE_DIR)
	$(if $(LP_PATCH),cd $(LP_SOURCE_DIR) && patch -p1 --no-backup-if-mismatch < $(LP_PATCH))
	touch $@

# The repairs behind the tree and after global routing time each mode at each
# corner with that corner's own derates, as sign-off does. Setup repair
# leaves out its finish, which from a near miss upsized some 14,000 cells for
# about 1 ps of slack. The hold margin stays at 10 ps: 15 ps took the cell
# area over release 1.2's (runs L5 and L6). Global routing reads the layers
# alone before it routes, and the repair after it is this part's own step in
# place of the flow's.
LP_FLOW_VARS    ?= REPAIR_MODES_TCL=$(PROJECT_DIR)/flow/modes_corners.tcl SKIP_LAST_GASP=1 \
                   PRE_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/fastroute.tcl \
                   POST_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/global_route_lp.tcl SKIP_INCREMENTAL_REPAIR=1

# The settings that make the flow's targets build this part. The RTL list is
# expanded when the recipe runs, once the patched copy exists.
LP_VARS          = FLOW_WORK=$(LP_WORK) SYNTH_DIR=$(LP_SYNTH_DIR) \
                   SYNTH_NETLIST_FILES=$(LP_SYNTH_DIR)/scheduler.v \
                   RTL_SOURCES="$$(echo $(LP_SOURCE_DIR)/rtl/*.sv)" \
                   $(LP_FLOW_VARS)

.PHONY: lp-synth lp-place lp-cts lp-global-route lp-corners lp lp-pictures
lp-synth: lp-sources
	$(MAKE) synth $(LP_VARS)
lp-place: lp-sources
	$(MAKE) place $(LP_VARS)
lp-cts: lp-sources
	$(MAKE) cts $(LP_VARS)
lp-global-route: lp-sources
	$(MAKE) global-route $(LP_VARS)
lp-corners: lp-sources
	$(MAKE) corner-reports $(LP_VARS)
lp: lp-sources
	$(MAKE) place gds closure closure-classes $(LP_VARS) CELL_CLASSES_RUN=$(LP_NAME)
lp-pictures: lp
	$(MAKE) closure-pictures $(LP_VARS)

# ----------------------------------------------------------------------------
# Closing repairs on the routed layout
# ----------------------------------------------------------------------------

# The routed layout is read with the flow's extraction in every mode at each
# corner. Clock nets over the clock transition limit less its margin get
# stronger drivers and data pins over the limit less half the flow's margin
# are repaired, in a first round, and hold is repaired 2 ps past the flow's
# margin in the rounds after it. Each round routes only the nets on new or
# resized cells (flow/closure_lp.tcl). The rules below run in this part's
# build folder, through the lp targets, as a stage variant of their own.
CLOSURE_NAME     = closure
CLOSURE_RESULTS  = $(FLOW_WORK)/results/asap7/scheduler/$(CLOSURE_NAME)
CLOSURE_REPORTS  = $(FLOW_WORK)/reports/asap7/scheduler/$(CLOSURE_NAME)
CLOSURE_LOGS     = $(FLOW_WORK)/logs/asap7/scheduler/$(CLOSURE_NAME)

.PHONY: closure closure-classes closure-pictures
closure: $(CLOSURE_RESULTS)/6_final.gds

$(CLOSURE_RESULTS)/5_route.odb: $(FLOW_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/closure_lp.tcl $(REPAIR_MODES_TCL)
	mkdir -p $(CLOSURE_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(CLOSURE_RESULTS)/6_0_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(CLOSURE_RESULTS)/6_0_base.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(CLOSURE_NAME) RUN_SCRIPT=$(PROJECT_DIR)/flow/closure_lp.tcl \
	  RUN_LOG_NAME_STEM=5_closure run

$(CLOSURE_RESULTS)/6_final.gds: $(CLOSURE_RESULTS)/5_route.odb
	$(FLOW_MAKE) FLOW_VARIANT=$(CLOSURE_NAME) do-finish
	$(FLOW_MAKE) FLOW_VARIANT=$(CLOSURE_NAME) do-gds
	$(REPORT_STAGE) FLOW_VARIANT=$(CLOSURE_NAME) REPORT_STAGE=6_final REPORT_PARASITICS=extraction \
	  RUN_LOG_NAME_STEM=6_report_stage run

closure-classes: $(CLOSURE_RESULTS)/6_final.gds
	python3 $(PROJECT_DIR)/scripts/cell_classes.py --synthesized $(FLOW_RESULTS)/1_synth.v \
	  --def $(CLOSURE_RESULTS)/6_final.def --run $(CELL_CLASSES_RUN) | tee $(CLOSURE_REPORTS)/cell_classes.rpt

closure-pictures: $(FLOW_WORK)/scheduler_closure.png $(FLOW_WORK)/scheduler_closure_small.png

$(FLOW_WORK)/scheduler_closure.png: $(CLOSURE_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLOSURE_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.12 \
	  FLOW_HOME=$(FLOW_HOME) $(PIN_CPUS) openroad -exit -no_splash $(PROJECT_DIR)/flow/picture.tcl \
	  > $(CLOSURE_LOGS)/6_picture.log 2>&1

$(FLOW_WORK)/scheduler_closure_small.png: $(CLOSURE_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLOSURE_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.35 \
	  FLOW_HOME=$(FLOW_HOME) $(PIN_CPUS) openroad -exit -no_splash $(PROJECT_DIR)/flow/picture.tcl \
	  > $(CLOSURE_LOGS)/6_picture_small.log 2>&1

# This part's bench checks on its copy of the sources, at 1.25 ns
.PHONY: bench-lp
bench-lp: lp-sources
	$(SIGNOFF) run $(LP_CONFIG) --only $(LP_BENCH_CHECKS) --out build/signoff/bench_lp

LP_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# Early sign-off of this part's constraints and taps, after global placement
.PHONY: early-lp
early-lp: lp-sources
	$(MAKE) ci-flow $(LP_VARS)
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_RESULTS)/3_3_place_gp.odb.def --out build/signoff/early_lp

# ----------------------------------------------------------------------------
# The closing stage on bad inputs
# ----------------------------------------------------------------------------

# The stage stops with an error, and writes no database, where its result
# misses (flow/closure_lp.tcl). Each case gives it the part's routed layout
# with one fault that its repairs cannot mend, made by flow/closure_case.tcl,
# and passes only if the stage stops. Every case runs as a stage variant of
# its own, so that cases can run side by side and the part's results stay as
# they are.

# closure-case takes the wires off one output port's net and blocks every
# routing layer over that port's pin, and passes on any miss of the end check.
CLOSURE_CASE_NAME    = closure_case
CLOSURE_CASE_RESULTS = $(FLOW_WORK)/results/asap7/scheduler/$(CLOSURE_CASE_NAME)
CLOSURE_CASE_LOGS    = $(FLOW_WORK)/logs/asap7/scheduler/$(CLOSURE_CASE_NAME)
CLOSURE_CASE_NET    ?= cell_bus_out[100]

.PHONY: closure-case lp-closure-case
lp-closure-case: lp-sources
	$(MAKE) closure-case $(LP_VARS)

closure-case: $(FLOW_RESULTS)/6_final.gds
	rm -rf $(CLOSURE_CASE_RESULTS) $(CLOSURE_CASE_LOGS)
	mkdir -p $(CLOSURE_CASE_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(CLOSURE_CASE_RESULTS)/6_0_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(CLOSURE_CASE_RESULTS)/6_0_base.sdc
	CLOSURE_CASE_KIND=pin CLOSURE_CASE_NET='$(CLOSURE_CASE_NET)' \
	  $(FLOW_MAKE) FLOW_VARIANT=$(CLOSURE_CASE_NAME) RUN_SCRIPT=$(PROJECT_DIR)/flow/closure_case.tcl \
	  RUN_LOG_NAME_STEM=5_closure_case_input run > /dev/null
	@if $(FLOW_MAKE) FLOW_VARIANT=$(CLOSURE_CASE_NAME) RUN_SCRIPT=$(PROJECT_DIR)/flow/closure_lp.tcl \
	    RUN_LOG_NAME_STEM=5_closure run > /dev/null 2>&1; then \
	  echo "closure-case: FAIL, the stage ended without an error on a layout with a blocked pin"; exit 1; fi
	@if ! grep -q 'Closure: the result misses' $(CLOSURE_CASE_LOGS)/5_closure.log; then \
	  grep -E '^(Error|\[ERROR)' $(CLOSURE_CASE_LOGS)/5_closure.log | head -3; \
	  echo "closure-case: FAIL, the stage stopped for another reason ($(CLOSURE_CASE_LOGS)/5_closure.log)"; exit 1; fi
	@grep -o 'Closure: the result misses.*' $(CLOSURE_CASE_LOGS)/5_closure.log | head -1
	@echo "closure-case: PASS, the stage stopped on the blocked pin of $(CLOSURE_CASE_NET)"

# The other cases each aim at one part of the check, and pass only if the
# stage stops with that part's message and no other. Their faults:
#   setup       SLVT cells of the worst func_slow path back at LVT
#   hold        the worst func_fast hold path under dont_touch
#   transition  the worst data pin's net and driver under dont_touch
#   scene       a shift mode file without clocks
# make -k lp-closure-cases runs the blocked pin and all four, and -j 2 runs
# two at a time.
CLOSURE_CASE_KINDS   = setup hold transition scene
CLOSURE_CASE_TARGETS = $(addprefix closure-case-,$(CLOSURE_CASE_KINDS))
CLOSURE_KIND_RESULTS = $(CLOSURE_CASE_RESULTS)_$*
CLOSURE_KIND_LOGS    = $(CLOSURE_CASE_LOGS)_$*

# Stop messages, each matched as a whole line
closure_misses_only          = Closure: the result misses: $(1)(; $(1))*
CLOSURE_CASE_STOP_setup      = $(call closure_misses_only,setup -[0-9.]+ ps in [a-z_]+)
CLOSURE_CASE_STOP_hold       = $(call closure_misses_only,[0-9]+ hold ends under [0-9.]+ ps in [a-z_]+)
CLOSURE_CASE_STOP_transition = $(call closure_misses_only,[0-9]+ data pins over the transition limit)
CLOSURE_CASE_STOP_scene      = Closure: no (max|min) path in scene [a-z_]+

# The scene case's stage reads the shift mode file that its input step wrote
CLOSURE_CASE_STAGE_scene     = SCHEDULER_SHIFT_SDC=$(CLOSURE_KIND_RESULTS)/6_0_shift.sdc

.PHONY: lp-closure-cases $(CLOSURE_CASE_TARGETS) $(addprefix lp-,$(CLOSURE_CASE_TARGETS))
lp-closure-cases: lp-closure-case $(addprefix lp-,$(CLOSURE_CASE_TARGETS))

$(addprefix lp-,$(CLOSURE_CASE_TARGETS)): lp-closure-case-%: lp-sources
	$(MAKE) closure-case-$* $(LP_VARS)

$(CLOSURE_CASE_TARGETS): closure-case-%: $(FLOW_RESULTS)/6_final.gds
	rm -rf $(CLOSURE_KIND_RESULTS) $(CLOSURE_KIND_LOGS)
	mkdir -p $(CLOSURE_KIND_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(CLOSURE_KIND_RESULTS)/6_0_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(CLOSURE_KIND_RESULTS)/6_0_base.sdc
	CLOSURE_CASE_KIND=$* $(FLOW_MAKE) FLOW_VARIANT=$(CLOSURE_CASE_NAME)_$* \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/closure_case.tcl RUN_LOG_NAME_STEM=5_closure_case_input run > /dev/null
	@grep '^closure_case:' $(CLOSURE_KIND_LOGS)/5_closure_case_input.log
	@if $(FLOW_MAKE) FLOW_VARIANT=$(CLOSURE_CASE_NAME)_$* $(CLOSURE_CASE_STAGE_$*) \
	    RUN_SCRIPT=$(PROJECT_DIR)/flow/closure_lp.tcl RUN_LOG_NAME_STEM=5_closure run > /dev/null 2>&1; then \
	  echo "closure-case-$*: FAIL, the stage ended without an error"; exit 1; fi
	@if [ -e $(CLOSURE_KIND_RESULTS)/5_route.odb ]; then \
	  echo "closure-case-$*: FAIL, the stage wrote $(CLOSURE_KIND_RESULTS)/5_route.odb"; exit 1; fi
	@stop=$$(grep -oE 'Closure: (the result misses|no (max|min) path in scene).*' $(CLOSURE_KIND_LOGS)/5_closure.log | head -1); \
	if [ -z "$$stop" ]; then \
	  grep -E '^(Error|\[ERROR)' $(CLOSURE_KIND_LOGS)/5_closure.log | head -3; \
	  echo "closure-case-$*: FAIL, the stage stopped for another reason ($(CLOSURE_KIND_LOGS)/5_closure.log)"; exit 1; fi; \
	echo "$$stop"; \
	if ! echo "$$stop" | grep -qxE '$(CLOSURE_CASE_STOP_$*)'; then \
	  echo "closure-case-$*: FAIL, the stage did not stop on its $* check alone"; exit 1; fi
	@echo "closure-case-$*: PASS, the stage stopped on its $* check"
