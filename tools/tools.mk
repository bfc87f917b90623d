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
