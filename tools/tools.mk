# ============================================================================
# tools.mk : commands of the synthesis, layout, simulation and proof tools
# ============================================================================

GATESYN       ?= gatesyn
LAYPNR        ?= /usr/local/bin/laypnr
POPPY         ?= poppy
EQCHECK       ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT   = $(PROJECT_DIR)/tools/synth.tcl
SYNTH_RUN      = $(GATESYN) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The flow's stages run in the place-and-route tool, which takes OpenROAD's
# commands and writes databases that only it reads.
FLOW_TOOL_HOOKS = $(PROJECT_DIR)/tools/place_options.tcl
FLOW_CTS_HOOKS  = $(PROJECT_DIR)/tools/cts_options.tcl
# Setup repair after the tree and after global routing changes a few cells
# at a time, each timed, rather than buffering for slack beyond its margin.
# Hold repair mends the ends under the margin and pads no end that meets it.
FLOW_SETUP_REPAIR = -few_cells
FLOW_HOLD_REPAIR  = -hold_missed_only
FLOW_TOOLS     = OPENROAD_EXE=$(LAYPNR) PRE_GLOBAL_PLACE_TCL=$(FLOW_TOOL_HOOKS) \
                 CTS_TOOL_TCL=$(FLOW_CTS_HOOKS) SETUP_REPAIR_OPTIONS="$(FLOW_SETUP_REPAIR)" \
                 HOLD_REPAIR_OPTIONS="$(FLOW_HOLD_REPAIR)"
PNR_RUN        = $(LAYPNR) -exit

# Settings of the session that writes the block's Liberty models
HANDOFF_MODEL_HOOKS = $(PROJECT_DIR)/tools/model_options.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_RUN        = $(POPPY) sim

# Short runs of the project's own checks. A netlist runs with the kit's cell
# models and without their timing.
SIM_THREADS   ?= 4
SIM_CHECK      = $(SIM_RUN) --threads $(SIM_THREADS)
SIM_NETLIST    = $(SIM_CHECK) -nospecify

# Options of a run's top modules and of a parameter of the tops (NAME=VALUE).
# An unknown parameter name stops the run.
SIM_TOP        = --top
SIM_PARAMETER  = -G

# ----------------------------------------------------------------------------
# Netlist of a layout database, for simulation
# ----------------------------------------------------------------------------

# Reads LAYOUT_DB and writes LAYOUT_NETLIST, scan ports included
LAYOUT_NETLIST_RUN = $(PNR_RUN) $(PROJECT_DIR)/tools/layout_netlist.tcl

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses links and inputs in its working folder, so it runs in the
# real build folder with its inputs one level below. scan_en is held at 0 and
# the scan outputs are taken off both designs. The two clocks make the
# crossings unchecked here; they are judged by sign-off.
EQCHECK_DIR    = $(BUILD_DIR)/flow/eqcheck
EQCHECK_DB    ?= $(FLOW_RESULTS)/3_3_place_gp.odb
EQCHECK_LIBS   = $(foreach vt,L SL,$(foreach kind,AO INVBUF OA SIMPLE,$(wildcard \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)VT_SS_nldm_*.lib.gz)) \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

.PHONY: equivalence
equivalence: $(EQCHECK_DB) $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp -r $(SYNTH_STAGES) $(EQCHECK_DIR)/in/stages
	EQCHECK_DB=$(EQCHECK_DB) EQCHECK_NETLIST=$(EQCHECK_DIR)/in/placed.v \
	  $(PIN_CPUS) $(PNR_RUN) $(PROJECT_DIR)/tools/eqcheck_netlist.tcl > $(EQCHECK_DIR)/netlist.log 2>&1
	$(PIN_CPUS) $(GATESYN) ref --top scheduler $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  -o $(EQCHECK_DIR)/in/reference.v --findings $(EQCHECK_DIR)/findings.txt $(RTL_SOURCES) \
	  > $(EQCHECK_DIR)/reference.log 2>&1
	sh $(PROJECT_DIR)/tools/eqcheck_job.sh $(EQCHECK_LIBS) > $(EQCHECK_DIR)/in/job.yaml
	cd $(EQCHECK_DIR) && $(PIN_CPUS) $(EQCHECK) --config in/job.yaml \
	  > eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; exit $$status

# ----------------------------------------------------------------------------
# Equivalence of the gated 800 MHz part with release 1.2
# ----------------------------------------------------------------------------

# Each changed unit of the part is synthesized alone and proved against
# release 1.2's unit, and the part's whole netlist against release 1.2's RTL.
# A unit of release 1.2 that lacks the part's test_enable input gets it,
# unread, in the job's copy. The two mutants that survived sign-off run as
# patched units. The target fails unless every job ends EQUIVALENT.
EQCHECK_LP_DIR      = $(BUILD_DIR)/lp/eqcheck
EQCHECK_LP_CPUS    ?= 0-3
EQCHECK_LP_THREADS ?= 4
EQCHECK_LP_BUDGET  ?= 1800
EQCHECK_LP_JOBS    ?=
EQCHECK_LP_MUTANTS  = update_queue_in_bank+entry2=$(PROJECT_DIR)/tests/mutants/queue_gate_entry2.patch \
                      control_registers+open=$(PROJECT_DIR)/tests/mutants/counter_gate_open.patch
EQCHECK_LP_RUN      = python3 $(PROJECT_DIR)/tools/eqcheck_lp.py --release $(ECO_SOURCE_DIR)/rtl \
                      --part $(LP_SOURCE_DIR)/rtl $(addprefix --lib ,$(EQCHECK_LIBS)) \
                      --cpus $(EQCHECK_LP_CPUS) --threads $(EQCHECK_LP_THREADS) --budget $(EQCHECK_LP_BUDGET)

.PHONY: equivalence-lp equivalence-lp-case
equivalence-lp: lp-sources
	@test -n "$(LP_PATCH)" || { echo "equivalence-lp: FAIL no LP_PATCH is named"; exit 1; }
	$(MAKE) lp-synth FLOW_CPUS=$(EQCHECK_LP_CPUS) FLOW_THREADS=$(EQCHECK_LP_THREADS)
	$(EQCHECK_LP_RUN) --work $(EQCHECK_LP_DIR) --netlist $(LP_SYNTH_DIR)/scheduler.v \
	  --stages $(LP_SYNTH_DIR)/stages $(addprefix --patch ,$(EQCHECK_LP_MUTANTS)) \
	  $(if $(EQCHECK_LP_JOBS),--jobs $(EQCHECK_LP_JOBS))

# The part's credit count gate without its return term must be refuted.
equivalence-lp-case: lp-sources
	@test -n "$(LP_PATCH)" || { echo "equivalence-lp-case: FAIL no LP_PATCH is named"; exit 1; }
	! $(EQCHECK_LP_RUN) --work $(EQCHECK_LP_DIR)_case --jobs egress_credit+case \
	  --patch egress_credit+case=$(PROJECT_DIR)/tests/cases/egress_credit_gate_without_returns.patch
	grep -E '^egress_credit\+case +NOT-EQUIVALENT +1 ' $(EQCHECK_LP_DIR)_case/summary.txt
