# ============================================================================
# handoff.mk : views of the routed block for chip integration
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and folders
# ----------------------------------------------------------------------------

# The routed layout as sign-off read it, and the parasitics that sign-off
# extracted from it. The GDS is no prerequisite, because the flow has a rule
# for it and make would run the flow to renew it.
HANDOFF_DEF        ?= $(FLOW_RESULTS)/6_final.def
HANDOFF_GDS_SOURCE ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_PARASITICS ?= $(PROJECT_DIR)/$(or $(SIGNOFF_OUT),build/signoff/scheduler)/parasitics

HANDOFF_DIR         = $(BUILD_DIR)/handoff
HANDOFF_WORK        = $(HANDOFF_DIR)/work
HANDOFF_CHECKS      = $(HANDOFF_DIR)/check
HANDOFF_CASES       = $(HANDOFF_DIR)/cases
HANDOFF_SCRIPTS     = $(PROJECT_DIR)/flow/handoff
VIEWS_DIR           = $(PROJECT_DIR)/views

HANDOFF_CORNERS     = SS FF
HANDOFF_MODES       = func shift
HANDOFF_MODEL_MODE  = func

# Mode constraints constraints/STEMMODE.sdc; a speed grade names its own
HANDOFF_SDC_STEM   ?= scheduler_

# Three sessions side by side, one thread each, or one session of three
HANDOFF_CPUS       ?= 4-6
HANDOFF_JOBS       ?= 3
HANDOFF_THREADS    ?= 3
HANDOFF_PIN         = taskset -c $(HANDOFF_CPUS)
HANDOFF_LAYOUT      = $(HANDOFF_PIN) $(PNR_RUN) -threads $(HANDOFF_THREADS)
HANDOFF_TIMING      = $(HANDOFF_PIN) sta -no_init -threads 1 -exit

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

HANDOFF_PLATFORM    = $(FLOW_HOME)/platforms/asap7
HANDOFF_LEFS        = $(addprefix $(HANDOFF_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
                        asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)

# Liberty of a corner, as the flow's lists name it for LVT and SLVT
handoff_libs        = $(foreach vt,LVT SLVT,$(addprefix $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
                        AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                        OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                        SEQ_$(vt)_$(1)_nldm_220123.lib)) \
                      $(HANDOFF_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_LEF         = $(HANDOFF_DIR)/scheduler.lef
HANDOFF_NETLIST     = $(HANDOFF_DIR)/scheduler.v
HANDOFF_PG_NETLIST  = $(HANDOFF_DIR)/scheduler_power.v
HANDOFF_GDS         = $(HANDOFF_DIR)/scheduler.gds
HANDOFF_LIBERTY     = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/scheduler_%.lib)
HANDOFF_SPEF        = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/scheduler_%.spef)
HANDOFF_SDC         = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/scheduler_$(mode)_%.sdc))
HANDOFF_LONGLIFE    = $(HANDOFF_DIR)/longlife/longlife.tcl
HANDOFF_SMALL_VIEWS = $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_SDC)
HANDOFF_VIEWS       = $(HANDOFF_SMALL_VIEWS) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) $(HANDOFF_SPEF) \
                      $(HANDOFF_GDS) $(HANDOFF_LONGLIFE)

CONSTRAINT_FILES    = $(wildcard $(PROJECT_DIR)/constraints/*.sdc)
MODEL_CONSTRAINTS   = $(patsubst $(PROJECT_DIR)/constraints/%,$(HANDOFF_WORK)/constraints/%,$(CONSTRAINT_FILES))

# Obstructed layers of the abstract, and the layer of its power pins
HANDOFF_OBS_LAYERS  = M1 M2 M3 M4 M5 M6 M7 M8
HANDOFF_PIN_LAYER   = M9

.PHONY: handoff handoff-files handoff-views
handoff:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files

handoff-files: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# Committed copies of the small views
handoff-views: $(HANDOFF_SMALL_VIEWS)
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_SMALL_VIEWS) $(VIEWS_DIR)/

# ----------------------------------------------------------------------------
# Long-life set-up from the installed kit
# ----------------------------------------------------------------------------

$(HANDOFF_LONGLIFE): $(PROJECT_DIR)/scripts/longlife_setup.tcl
	mkdir -p $(@D)
	cp $< $(@D)/longlife_setup.tcl
	tclsh $(@D)/longlife_setup.tcl $@ > $(@D)/longlife_setup.log

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

$(HANDOFF_WORK)/abstract.lef $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) &: $(HANDOFF_DEF) \
                                  $(HANDOFF_SCRIPTS)/layout_views.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_RAW_LEF=$(HANDOFF_WORK)/abstract.lef \
	  HANDOFF_NETLIST=$(HANDOFF_WORK)/scheduler.v HANDOFF_PG_NETLIST=$(HANDOFF_WORK)/scheduler_power.v \
	  $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/layout_views.tcl > $(HANDOFF_WORK)/layout_views.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/layout_views.log; exit 1; }
	mv $(HANDOFF_WORK)/scheduler.v $(HANDOFF_NETLIST)
	mv $(HANDOFF_WORK)/scheduler_power.v $(HANDOFF_PG_NETLIST)

$(HANDOFF_LEF): $(HANDOFF_WORK)/abstract.lef $(HANDOFF_SCRIPTS)/lef_finish.tcl
	tclsh $(HANDOFF_SCRIPTS)/lef_finish.tcl $< $@.tmp \
	  "scheduler.lef : abstract of the routed block, generated by make handoff (flow/handoff/layout_views.tcl, lef_finish.tcl)" \
	  "$(HANDOFF_OBS_LAYERS)" $(HANDOFF_PIN_LAYER)
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# GDS and parasitics as sign-off read them
# ----------------------------------------------------------------------------

$(HANDOFF_GDS): $(HANDOFF_DEF)
	test -f $(HANDOFF_GDS_SOURCE) || { echo "handoff: no GDS $(HANDOFF_GDS_SOURCE)"; exit 1; }
	cp $(HANDOFF_GDS_SOURCE) $@.tmp
	mv $@.tmp $@

# The layout tool's own extraction gives 9% more capacitance than sign-off's
# on the same layout and rules, and no resistance to cuts, so the chip times
# the block with sign-off's parasitics. They must come from this layout.
$(HANDOFF_DIR)/scheduler_%.spef: $(HANDOFF_PARASITICS)/%.spef $(HANDOFF_DEF)
	test $< -nt $(HANDOFF_DEF) || { echo "handoff: $< is older than $(HANDOFF_DEF); run sign-off first"; exit 1; }
	head -5 $< | grep -q '^\*DESIGN "scheduler"' || { echo "handoff: $< is no SPEF of scheduler"; exit 1; }
	cp $< $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

# Port drivers would enter every arc of the model, so the model is written
# from a copy of the constraints without them.
$(HANDOFF_WORK)/constraints/%.sdc: $(PROJECT_DIR)/constraints/%.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

# Settings of the layout tool for the model session, from tools.mk
HANDOFF_MODEL_HOOKS ?=

# One session a corner, with the functional constraints, the long-life derates
# and the parasitics of that corner. The writer leaves the cell derates out of
# the clock-to-output arcs, so model_derate.tcl scales those tables afterwards.
# By default the layout tool also shortens the early delay of a gate whose
# inputs share one net, which sign-off's timer does not, and the hooks turn
# that off.
$(HANDOFF_DIR)/scheduler_%.lib: $(HANDOFF_DEF) $(HANDOFF_DIR)/scheduler_%.spef $(HANDOFF_LONGLIFE) \
                                $(MODEL_CONSTRAINTS) $(HANDOFF_SCRIPTS)/timing_model.tcl \
                                $(HANDOFF_SCRIPTS)/model_derate.tcl $(HANDOFF_SCRIPTS)/stamp.tcl \
                                $(HANDOFF_MODEL_HOOKS)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/scheduler_$*.spef HANDOFF_CORNER=$* \
	  HANDOFF_MODEL_HOOKS="$(HANDOFF_MODEL_HOOKS)" \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/constraints/$(HANDOFF_SDC_STEM)$(HANDOFF_MODEL_MODE).sdc \
	  CONSTRAINTS_DIR=$(HANDOFF_WORK)/constraints LONGLIFE_TCL=$(HANDOFF_LONGLIFE) LONGLIFE_CORNER=$* \
	  HANDOFF_RAW_LIB=$(HANDOFF_WORK)/scheduler_$*.lib \
	  $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/timing_model.tcl > $(HANDOFF_WORK)/timing_model_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/timing_model_$*.log; exit 1; }
	tclsh $(HANDOFF_SCRIPTS)/model_derate.tcl $(HANDOFF_WORK)/scheduler_$*.lib $(HANDOFF_WORK)/scheduler_$*_derated.lib \
	  $(HANDOFF_LONGLIFE) $* > $(HANDOFF_WORK)/model_derate_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/model_derate_$*.log; exit 1; }
	tclsh $(HANDOFF_SCRIPTS)/stamp.tcl $(HANDOFF_WORK)/scheduler_$*_derated.lib $@.tmp c \
	  "scheduler_$*.lib : $(HANDOFF_MODEL_MODE) mode at $*, generated by make handoff (flow/handoff/timing_model.tcl, model_derate.tcl)"
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Constraints by mode and corner
# ----------------------------------------------------------------------------

# The derates and the clock arrivals that the port budgets count from differ
# by corner, so each mode is written once a corner.
handoff_mode        = $(word 1,$(subst _, ,$(1)))
handoff_corner      = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_DIR)/scheduler_%.sdc: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_LONGLIFE) $(CONSTRAINT_FILES) \
                                $(HANDOFF_SCRIPTS)/sdc_view.tcl $(HANDOFF_SCRIPTS)/stamp.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$*))" HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/scheduler_$(call handoff_corner,$*).spef \
	  HANDOFF_MODE_SDC=$(PROJECT_DIR)/constraints/$(HANDOFF_SDC_STEM)$(call handoff_mode,$*).sdc \
	  CONSTRAINTS_DIR=$(PROJECT_DIR)/constraints LONGLIFE_TCL=$(HANDOFF_LONGLIFE) \
	  LONGLIFE_CORNER=$(call handoff_corner,$*) HANDOFF_RAW_SDC=$(HANDOFF_WORK)/scheduler_$*.sdc \
	  $(HANDOFF_TIMING) $(HANDOFF_SCRIPTS)/sdc_view.tcl > $(HANDOFF_WORK)/sdc_view_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc_view_$*.log; exit 1; }
	tclsh $(HANDOFF_SCRIPTS)/stamp.tcl $(HANDOFF_WORK)/scheduler_$*.sdc $@.tmp hash \
	  "scheduler_$*.sdc : $(call handoff_mode,$*) mode at $(call handoff_corner,$*) in ps and fF, generated by make handoff (flow/handoff/sdc_view.tcl)"
	mv $@.tmp $@

# ============================================================================
# Checks: each view read back once
# ============================================================================

# Boundary paths of the Liberty check, and their largest difference from flat
# timing
HANDOFF_CHECK_INPUT     ?= req_data[0]
HANDOFF_CHECK_OUTPUT    ?= grant_valid[0]
HANDOFF_MODEL_TOLERANCE ?= 5.0

HANDOFF_WRAPPER     = $(HANDOFF_CHECKS)/scheduler_chip.v
HANDOFF_SDC_CHECKS  = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=handoff-check-sdc-$(mode)_%))

# Arguments: name, command. A check passes on exit 0 and its own PASS line.
define handoff_check
	mkdir -p $(HANDOFF_CHECKS)
	$(2) > $(HANDOFF_CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|check_[a-z]+: )' $(HANDOFF_CHECKS)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q '^check_[a-z]*: PASS' $(HANDOFF_CHECKS)/$(1).log; then \
	  grep -E '^(Error|\[ERROR)' $(HANDOFF_CHECKS)/$(1).log | head -3; \
	  echo "handoff $(1): FAIL (exit $$status, $(HANDOFF_CHECKS)/$(1).log)"; exit 1; \
	fi
endef

# Arguments: LEF
handoff_lef_run     = HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_LEF=$(1) \
                      HANDOFF_WRAPPER=$(HANDOFF_WRAPPER) $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)/check_lef.tcl

# Arguments: side, corner, Liberty model
handoff_liberty_run = HANDOFF_SIDE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIB=$(3) HANDOFF_LIBS="$(call handoff_libs,$(2))" \
                      HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_WRAPPER=$(HANDOFF_WRAPPER) \
                      HANDOFF_SPEF=$(HANDOFF_DIR)/scheduler_$(2).spef LONGLIFE_TCL=$(HANDOFF_LONGLIFE) \
                      LONGLIFE_CORNER=$(2) HANDOFF_FLAT_RESULT=$(HANDOFF_CHECKS)/flat_$(2).dict \
                      HANDOFF_CHECK_INPUT="$(HANDOFF_CHECK_INPUT)" HANDOFF_CHECK_OUTPUT="$(HANDOFF_CHECK_OUTPUT)" \
                      HANDOFF_MODEL_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE) \
                      $(HANDOFF_TIMING) $(HANDOFF_SCRIPTS)/check_liberty.tcl

# Arguments: corner, SDC, SPEF
handoff_sdc_run     = HANDOFF_LIBS="$(call handoff_libs,$(1))" HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
                      HANDOFF_SDC=$(2) HANDOFF_SPEF=$(3) $(HANDOFF_TIMING) $(HANDOFF_SCRIPTS)/check_sdc.tcl

# Arguments: GDS
handoff_gds_run     = python3 $(HANDOFF_SCRIPTS)/check_gds.py --gds $(1) --def $(HANDOFF_DEF) --lef $(HANDOFF_LEF)

# The flat results are kept, as the damaged models are compared with them too.
.PRECIOUS: $(HANDOFF_CHECKS)/flat_%.dict

.PHONY: handoff-check handoff-checks handoff-check-lef handoff-check-gds
handoff-check:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-checks

handoff-checks: handoff-check-lef $(HANDOFF_CORNERS:%=handoff-check-liberty-%) $(HANDOFF_SDC_CHECKS) handoff-check-gds
	@echo "handoff-check: PASS, every view read back"

$(HANDOFF_WRAPPER): $(HANDOFF_NETLIST) $(HANDOFF_SCRIPTS)/wrapper.tcl
	mkdir -p $(@D)
	tclsh $(HANDOFF_SCRIPTS)/wrapper.tcl $< $@

# Abstract with the wrapper in the layout tool
handoff-check-lef: $(HANDOFF_LEF) $(HANDOFF_WRAPPER)
	$(call handoff_check,lef,$(call handoff_lef_run,$(HANDOFF_LEF)))

# Liberty model against flat timing of the netlist, parasitics and derates
$(HANDOFF_CHECKS)/flat_%.dict: $(HANDOFF_NETLIST) $(HANDOFF_DIR)/scheduler_%.spef $(HANDOFF_LONGLIFE) \
                               $(HANDOFF_SCRIPTS)/check_liberty.tcl
	rm -f $@
	$(call handoff_check,liberty_$*_flat,$(call handoff_liberty_run,flat,$*,))

handoff-check-liberty-%: $(HANDOFF_DIR)/scheduler_%.lib $(HANDOFF_WRAPPER) $(HANDOFF_CHECKS)/flat_%.dict
	$(call handoff_check,liberty_$*,$(call handoff_liberty_run,model,$*,$(HANDOFF_DIR)/scheduler_$*.lib))

# Constraints on the netlist with the parasitics of their corner
$(HANDOFF_SDC_CHECKS): handoff-check-sdc-%: $(HANDOFF_DIR)/scheduler_%.sdc $(HANDOFF_NETLIST) $(HANDOFF_SPEF)
	$(call handoff_check,sdc_$*,$(call handoff_sdc_run,$(call handoff_corner,$*),$<,$(HANDOFF_DIR)/scheduler_$(call handoff_corner,$*).spef))

# GDS against the DEF and the abstract
handoff-check-gds: $(HANDOFF_GDS) $(HANDOFF_LEF)
	$(call handoff_check,gds,$(call handoff_gds_run,$(HANDOFF_GDS)))

# ----------------------------------------------------------------------------
# Damaged views, each of which its check must fail
# ----------------------------------------------------------------------------

HANDOFF_DAMAGE      = python3 $(PROJECT_DIR)/tests/cases/handoff_damage.py

# Arguments: name, command. The case passes when the check fails and says why.
define handoff_case
	mkdir -p $(HANDOFF_CASES)
	if $(2) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
	  echo "handoff case $(1): FAIL, the check passed a damaged view"; exit 1; \
	fi
	grep -E '^(FAIL|Error)' $(HANDOFF_CASES)/$(1).log | head -3
	@echo "handoff case $(1): caught"
endef

.PHONY: handoff-check-cases
handoff-check-cases: $(HANDOFF_VIEWS) $(HANDOFF_WRAPPER) $(HANDOFF_CHECKS)/flat_SS.dict
	mkdir -p $(HANDOFF_CASES)
	$(HANDOFF_DAMAGE) lef $(HANDOFF_LEF) $(HANDOFF_CASES)/no_pin.lef
	$(call handoff_case,lef_no_pin,$(call handoff_lef_run,$(HANDOFF_CASES)/no_pin.lef))
	$(HANDOFF_DAMAGE) liberty $(HANDOFF_DIR)/scheduler_SS.lib $(HANDOFF_CASES)/late_setup_SS.lib \
	  --pin "$(HANDOFF_CHECK_INPUT)"
	$(call handoff_case,liberty_late_setup,$(call handoff_liberty_run,model,SS,$(HANDOFF_CASES)/late_setup_SS.lib))
	$(HANDOFF_DAMAGE) sdc $(HANDOFF_DIR)/scheduler_func_SS.sdc $(HANDOFF_CASES)/misspelled_port.sdc
	$(call handoff_case,sdc_misspelled_port,$(call handoff_sdc_run,SS,$(HANDOFF_CASES)/misspelled_port.sdc,$(HANDOFF_DIR)/scheduler_SS.spef))
	$(HANDOFF_DAMAGE) spef $(HANDOFF_DIR)/scheduler_SS.spef $(HANDOFF_CASES)/missing_net.spef
	$(call handoff_case,spef_missing_net,$(call handoff_sdc_run,SS,$(HANDOFF_DIR)/scheduler_func_SS.sdc,$(HANDOFF_CASES)/missing_net.spef))
	$(HANDOFF_DAMAGE) gds $(HANDOFF_GDS) $(HANDOFF_CASES)/missing_sram.gds
	$(call handoff_case,gds_missing_sram,$(call handoff_gds_run,$(HANDOFF_CASES)/missing_sram.gds))
	@echo "handoff-check-cases: every damaged view was caught"
