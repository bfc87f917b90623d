# ============================================================================
# spare.mk : spare-cell base of release 1.5
# ============================================================================

# Release 1.4's routed part takes a set of spare cells in its filler sites,
# and only the set's tie nets are routed, with every other wire held. The
# stages run in the part's build folder as a variant of their own, through
# make spare, and leave the part's own results as they are.

SPARE_NAME       = spare
SPARE_RESULTS    = $(LP_WORK)/results/asap7/scheduler/$(SPARE_NAME)
SPARE_LOGS       = $(LP_WORK)/logs/asap7/scheduler/$(SPARE_NAME)
SPARE_REPORTS    = $(LP_WORK)/reports/asap7/scheduler/$(SPARE_NAME)
SPARE_FLOW_MAKE  = $(FLOW_MAKE) FLOW_VARIANT=$(SPARE_NAME)

# The start is release 1.4's signed-off layout, which these rules only read
SPARE_START      = $(LP_FINAL)
SPARE_NETS       = $(SPARE_RESULTS)/5_1_spare_nets.txt

# ----------------------------------------------------------------------------
# Routing of listed nets with every other wire held
# ----------------------------------------------------------------------------

# A stage of any variant: ROUTE_HELD_INPUT names the stage's input database
# in the variant's results, ROUTE_HELD_NETS the file of nets to route (a name
# a line), ROUTE_HELD_START the DEF whose other wires must stay, and
# ROUTE_HELD_OUTPUT the database that it writes where every check passes.
ROUTE_HELD_TCL   = $(PROJECT_DIR)/flow/route_held.tcl
ROUTE_HELD_FILES = $(ROUTE_HELD_TCL) $(PROJECT_DIR)/flow/route_held_scratch.tcl $(PROJECT_DIR)/scripts/def_splice.py

.PHONY: spare spare-layout spare-pictures spare-picture-files spare-report spare-route-case
spare: lp-sources
	$(MAKE) spare-layout $(LP_VARS)
spare-pictures: spare
	$(MAKE) spare-picture-files $(LP_VARS)

spare-layout: $(SPARE_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Spare set, tie nets, final database and GDS
# ----------------------------------------------------------------------------

$(SPARE_RESULTS)/5_1_spare.odb: $(SPARE_START)/6_final.odb $(SPARE_START)/6_final.sdc \
                                $(PROJECT_DIR)/flow/spare_insert.tcl
	mkdir -p $(SPARE_RESULTS)
	cp $(SPARE_START)/6_final.odb $(SPARE_RESULTS)/6_0_base.odb
	cp $(SPARE_START)/6_final.sdc $(SPARE_RESULTS)/6_0_base.sdc
	$(SPARE_FLOW_MAKE) RUN_SCRIPT=$(PROJECT_DIR)/flow/spare_insert.tcl RUN_LOG_NAME_STEM=5_1_spare run

$(SPARE_RESULTS)/5_route.odb: $(SPARE_RESULTS)/5_1_spare.odb $(ROUTE_HELD_FILES)
	ROUTE_HELD_INPUT=5_1_spare ROUTE_HELD_NETS=$(SPARE_NETS) ROUTE_HELD_START=$(SPARE_START)/6_final.def \
	  ROUTE_HELD_OUTPUT=5_route $(SPARE_FLOW_MAKE) RUN_SCRIPT=$(ROUTE_HELD_TCL) \
	  RUN_LOG_NAME_STEM=5_2_route_held run

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/5_route.odb
	$(SPARE_FLOW_MAKE) do-finish
	$(SPARE_FLOW_MAKE) do-gds
	$(REPORT_STAGE) FLOW_VARIANT=$(SPARE_NAME) REPORT_STAGE=6_final REPORT_PARASITICS=extraction \
	  RUN_LOG_NAME_STEM=6_report_stage run

# ----------------------------------------------------------------------------
# Pictures and report
# ----------------------------------------------------------------------------

spare-picture-files: $(LP_WORK)/scheduler_spare.png $(LP_WORK)/scheduler_spare_small.png \
                     $(LP_WORK)/scheduler_spare_map.png

$(LP_WORK)/scheduler_spare_map.png: $(SPARE_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/picture_spares.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARE_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.35 \
	  FLOW_HOME=$(FLOW_HOME) $(PIN_CPUS) openroad -exit -no_splash $(PROJECT_DIR)/flow/picture_spares.tcl \
	  > $(SPARE_LOGS)/6_picture_map.log 2>&1

$(LP_WORK)/scheduler_spare.png: $(SPARE_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARE_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.12 \
	  FLOW_HOME=$(FLOW_HOME) $(PIN_CPUS) openroad -exit -no_splash $(PROJECT_DIR)/flow/picture.tcl \
	  > $(SPARE_LOGS)/6_picture.log 2>&1

$(LP_WORK)/scheduler_spare_small.png: $(SPARE_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARE_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.35 \
	  FLOW_HOME=$(FLOW_HOME) $(PIN_CPUS) openroad -exit -no_splash $(PROJECT_DIR)/flow/picture.tcl \
	  > $(SPARE_LOGS)/6_picture_small.log 2>&1

# Spares by type and module, and the distance from every register to the
# nearest module
SPARE_REPORT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                      asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)

SPARE_REPORT      = python3 $(PROJECT_DIR)/scripts/spare_report.py $(addprefix --lef ,$(SPARE_REPORT_LEFS))

spare-report:
	$(SPARE_REPORT) --def $(SPARE_RESULTS)/6_final.def > $(SPARE_REPORTS)/spare_report.rpt; \
	  status=$$?; cat $(SPARE_REPORTS)/spare_report.rpt; exit $$status

# The report stops on a module that lacks a cell of the plan. The case
# gives it the spare layout's DEF with one spare cell taken out.
.PHONY: spare-report-case
spare-report-case:
	mkdir -p $(SPARE_REPORTS)/case
	grep -v '^ *- spare_3_1_AO21x1_0 ' $(SPARE_RESULTS)/6_final.def > $(SPARE_REPORTS)/case/6_final.def
	@if $(SPARE_REPORT) --def $(SPARE_REPORTS)/case/6_final.def > $(SPARE_REPORTS)/case/spare_report.rpt; then \
	  echo "spare-report-case: FAIL, the report passed a module without its AO21x1"; exit 1; fi
	@grep 'spare_report: FAIL module 3,1 holds 0 AO21x1' $(SPARE_REPORTS)/case/spare_report.rpt
	@echo "spare-report-case: PASS, the report failed on the missing cell"

# ----------------------------------------------------------------------------
# The held-route stage on bad inputs
# ----------------------------------------------------------------------------

# Each case (flow/route_held_case.tcl) takes the spare set's database before
# routing, spoils it in one way, and runs the stage on it, which must stop
# with the error of that case and write no database. The cases run as a
# stage variant of their own and leave the spare layout as it is.
SPARE_CASE_NAME      = spare_case
SPARE_CASE_RESULTS   = $(LP_WORK)/results/asap7/scheduler/$(SPARE_CASE_NAME)
SPARE_CASE_LOGS      = $(LP_WORK)/logs/asap7/scheduler/$(SPARE_CASE_NAME)
SPARE_CASE_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(SPARE_CASE_NAME)
SPARE_CASE_NET      ?= _000001_

# Case and the words of the error it must give
ROUTE_HELD_CASES     = held:held.nets.differ blocked:routing.violations unrouted:listed.nets.not.routed

.PHONY: spare-route-case route-held-cases
spare-route-case: lp-sources
	$(MAKE) route-held-cases $(LP_VARS)

route-held-cases: $(SPARE_RESULTS)/5_1_spare.odb $(ROUTE_HELD_FILES) $(PROJECT_DIR)/flow/route_held_case.tcl
	rm -rf $(SPARE_CASE_RESULTS) $(SPARE_CASE_LOGS)
	mkdir -p $(SPARE_CASE_RESULTS)
	@for entry in $(ROUTE_HELD_CASES); do \
	  case=$${entry%%:*}; words=$$(echo $${entry#*:} | tr . ' '); \
	  ROUTE_HELD_CASE=$$case ROUTE_HELD_CASE_SOURCE=$(SPARE_RESULTS)/5_1_spare.odb \
	    ROUTE_HELD_CASE_NETS=$(SPARE_NETS) ROUTE_HELD_CASE_NET='$(SPARE_CASE_NET)' \
	    $(SPARE_CASE_FLOW_MAKE) RUN_SCRIPT=$(PROJECT_DIR)/flow/route_held_case.tcl \
	    RUN_LOG_NAME_STEM=5_1_case_$$case run > /dev/null || exit 1; \
	  log=$(SPARE_CASE_LOGS)/5_2_route_held_$$case.log; \
	  if ROUTE_HELD_INPUT=5_1_$$case ROUTE_HELD_NETS=$(SPARE_CASE_RESULTS)/5_1_$${case}_nets.txt \
	       ROUTE_HELD_START=$(SPARE_START)/6_final.def ROUTE_HELD_OUTPUT=5_route_$$case \
	       $(SPARE_CASE_FLOW_MAKE) RUN_SCRIPT=$(ROUTE_HELD_TCL) RUN_LOG_NAME_STEM=5_2_route_held_$$case \
	       run > /dev/null 2>&1; then \
	    echo "spare-route-case: FAIL, the stage passed the $$case case"; exit 1; fi; \
	  if [ -e $(SPARE_CASE_RESULTS)/5_route_$$case.odb ]; then \
	    echo "spare-route-case: FAIL, the stage wrote a database in the $$case case"; exit 1; fi; \
	  if ! grep -q "Route held: the result misses:.*$$words" $$log; then \
	    grep -E '^(Error|\[ERROR)' $$log | head -3; \
	    echo "spare-route-case: FAIL, the $$case case stopped for another reason ($$log)"; exit 1; fi; \
	  grep -o "Route held: the result misses:.*" $$log | cut -c1-400; \
	  echo "spare-route-case: PASS $$case, the stage stopped with '$$words'"; \
	done
