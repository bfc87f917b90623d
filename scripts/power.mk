# ============================================================================
# power.mk : power by group, unit and component
# ============================================================================

# A sign-off run folder gives the power table, the activity, the parasitics
# and the constraints. Its DEF gives the connectivity, unless another is named.
POWER_RUN        ?=
POWER_DEF        ?= $(POWER_RUN)/layout/final.def
POWER_NAME       ?= $(notdir $(abspath $(POWER_RUN)))
POWER_DIR         = $(BUILD_DIR)/power/$(POWER_NAME)
POWER_CPUS       ?= 7
POWER_PIN         = taskset -c $(POWER_CPUS)
POWER_SESSION     = $(POWER_PIN) openroad -exit -no_splash -threads 1
POWER_LIMITS     ?= $(PROJECT_DIR)/signoff/scheduler.limits.toml
POWER_LEF_DIR     = $(FLOW_HOME)/platforms/asap7/lef
POWER_LEFS        = $(foreach vt,L SL R,$(POWER_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(POWER_LEF_DIR)/fakeregfile_64x64.lef
BREAKDOWN         = $(POWER_PIN) python3 $(PROJECT_DIR)/scripts/power_breakdown.py --lef $(POWER_LEFS)
POWER_INPUTS      = POWER_RUN=$(abspath $(POWER_RUN)) POWER_DEF=$(abspath $(POWER_DEF))

# The split of register power into clock pins and the rest takes a second
# power session of a few minutes. POWER_CLOCK_PINS= leaves it out.
POWER_CLOCK_PINS ?= $(POWER_DIR)/clock_pins.tsv

ifneq ($(filter power-breakdown power-estimate,$(MAKECMDGOALS)),)
ifeq ($(POWER_RUN),)
$(error power: no sign-off run folder given (POWER_RUN))
endif
endif

.PHONY: power-breakdown power-estimate power-breakdown-case

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

$(POWER_DIR)/clock_pins.tsv: $(POWER_RUN)/power/instances.tsv $(POWER_DEF) \
                             $(addprefix $(PROJECT_DIR)/scripts/,power_clock_pins.tcl power_setup.tcl)
	mkdir -p $(@D)
	cd $(@D) && $(POWER_INPUTS) POWER_CLOCK_PINS=$@ $(POWER_SESSION) $(PROJECT_DIR)/scripts/power_clock_pins.tcl \
	  > clock_pins.log 2>&1 || { grep -E 'FAIL|Error' clock_pins.log; exit 1; }
	grep '^power_clock_pins:' $(@D)/clock_pins.log

power-breakdown: $(POWER_CLOCK_PINS)
	mkdir -p $(POWER_DIR)
	$(BREAKDOWN) --power $(POWER_RUN)/power/instances.tsv --def $(POWER_DEF) --limits $(POWER_LIMITS) \
	  $(if $(POWER_CLOCK_PINS),--clock-pins $(POWER_CLOCK_PINS)) --label "$(POWER_NAME), sign-off" \
	  --cells $(POWER_DIR)/cells.tsv --out $(POWER_DIR) > $(POWER_DIR)/breakdown.log; \
	  status=$$?; cat $(POWER_DIR)/breakdown.log; exit $$status

# ----------------------------------------------------------------------------
# Unrouted layout
# ----------------------------------------------------------------------------

# A placed or globally routed DEF with an activity file made for its netlist.
# The run folder still gives the SRAM's Liberty and the port loads. The tables
# go to the estimate folder, and their titles say that they come before
# extraction.
POWER_ACTIVITY   ?=
POWER_ESTIMATE    = $(POWER_DIR)/estimate

power-estimate: $(LONGLIFE_TCL)
	@test -n "$(POWER_ACTIVITY)" || { echo "power_estimate: FAIL no activity file (POWER_ACTIVITY)"; exit 1; }
	mkdir -p $(POWER_ESTIMATE)
	cd $(POWER_ESTIMATE) && $(POWER_INPUTS) POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) \
	  LONGLIFE_LAYERS=$(BUILD_DIR)/longlife/longlife_layers.tcl POWER_TABLE=$(POWER_ESTIMATE)/instances.tsv \
	  $(POWER_SESSION) $(PROJECT_DIR)/scripts/power_estimate.tcl > estimate.log 2>&1 || \
	  { grep -E 'FAIL|Error' estimate.log; exit 1; }
	grep '^power_estimate:' $(POWER_ESTIMATE)/estimate.log
	$(BREAKDOWN) --power $(POWER_ESTIMATE)/instances.tsv --def $(POWER_DEF) --limits $(POWER_LIMITS) \
	  --label "$(POWER_NAME), estimate before extraction (parasitics from placement)" \
	  --cells $(POWER_ESTIMATE)/cells.tsv --out $(POWER_ESTIMATE) > $(POWER_ESTIMATE)/breakdown.log; \
	  status=$$?; cat $(POWER_ESTIMATE)/breakdown.log; exit $$status

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# A power table cut off in its last row
POWER_CASE_DIR    = $(BUILD_DIR)/power/case

power-breakdown-case:
	rm -rf $(POWER_CASE_DIR)
	mkdir -p $(POWER_CASE_DIR)
	if $(BREAKDOWN) --power $(CASES_DIR)/power_truncated.tsv --def $(CASES_DIR)/clock_trunk_low_layers.def \
	     --out $(POWER_CASE_DIR) > $(POWER_CASE_DIR)/breakdown.log 2>&1; then \
	  echo "power-breakdown-case: FAIL, the truncated table was accepted"; exit 1; fi
	grep 'unparsed row' $(POWER_CASE_DIR)/breakdown.log
	@echo "power-breakdown-case: PASS, the truncated table was refused"
