# ============================================================================
# eco.mk : functional ECO on the routed database of release 1.1
# ============================================================================

# The frozen design's RTL, bench and model stay as they are. make copies them,
# applies the ECO's patch to the copy, synthesizes the copy, and patches a copy
# of the routed database.

ECO_NAME        = eco1
ECO_PATCH       = $(PROJECT_DIR)/eco/$(ECO_NAME).patch
ECO_DIR         = $(PROJECT_DIR)/build/$(ECO_NAME)
ECO_SOURCE_DIR  = $(ECO_DIR)/src
ECO_SOURCES     = $(ECO_SOURCE_DIR)/.patched
ECO_SYNTH_DIR   = $(ECO_DIR)/synth
ECO_SYNTH       = $(ECO_SYNTH_DIR)/scheduler.v
ECO_EDITS       = $(ECO_DIR)/patch.tcl
ECO_REPORT      = $(ECO_DIR)/patch.rpt
ECO_RESULTS     = $(FLOW_WORK)/results/asap7/scheduler/$(ECO_NAME)
ECO_LOGS        = $(FLOW_WORK)/logs/asap7/scheduler/$(ECO_NAME)
ECO_REPORTS     = $(FLOW_WORK)/reports/asap7/scheduler/$(ECO_NAME)
ECO_FLOW_MAKE   = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_NAME)

ECO_COPIED      = $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/rtl/sim/*.sv $(PROJECT_DIR)/model/*.sv \
                    $(PROJECT_DIR)/tb/*)

# Liberty of the cell functions that the patch reads
ECO_LIBERTY     = $(foreach vt,LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
                    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    SEQ_$(vt)_SS_nldm_220123.lib)) \
                  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

.PHONY: eco-sources eco-synth eco-patch eco-layout eco
eco-sources: $(ECO_SOURCES)
eco-synth: $(ECO_SYNTH)
eco-patch: $(ECO_EDITS)
eco-layout: $(ECO_RESULTS)/5_route.odb
eco: $(ECO_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

$(ECO_SOURCES): $(ECO_PATCH) $(ECO_COPIED)
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/model $(PROJECT_DIR)/tb $(ECO_SOURCE_DIR)
	cd $(ECO_SOURCE_DIR) && patch -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(ECO_SYNTH): $(ECO_SOURCES) $(FLOW_SDC) $(SYNTH_SCRIPT) $(LONGLIFE_TCL)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_SOURCES="$$(ls $(ECO_SOURCE_DIR)/rtl/*.sv)" \
	  SYNTH_OUT=$(ECO_SYNTH_DIR) $(PIN_CPUS) $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1
	grep -A3 "cells$$" $(ECO_SYNTH_DIR)/cells.rpt | head -4

# ----------------------------------------------------------------------------
# Netlist patch: changed registers' cones copied into the routed netlist
# ----------------------------------------------------------------------------

ECO_SCAN_REPORT = $(ECO_DIR)/scan_chains.rpt

$(ECO_EDITS): $(FLOW_RESULTS)/6_final.v $(ECO_SYNTH) $(PROJECT_DIR)/scripts/eco_patch.py
	$(PIN_CPUS) python3 $(PROJECT_DIR)/scripts/eco_patch.py --routed $(FLOW_RESULTS)/6_final.v \
	  --synthesized $(ECO_SYNTH) --liberty $(ECO_LIBERTY) --prefix $(ECO_NAME) \
	  --scan-report $(FLOW_REPORTS)/scan_chains.rpt --scan-report-out $(ECO_SCAN_REPORT) \
	  --tcl $@ --report $(ECO_REPORT)

# With 256 vectors nets of the two netlists match that differ, and the
# patch's own check must refuse the patch
.PHONY: eco-patch-case
eco-patch-case: $(FLOW_RESULTS)/6_final.v $(ECO_SYNTH)
	mkdir -p $(ECO_DIR)/case
	if $(PIN_CPUS) python3 $(PROJECT_DIR)/scripts/eco_patch.py --routed $(FLOW_RESULTS)/6_final.v \
	     --synthesized $(ECO_SYNTH) --liberty $(ECO_LIBERTY) --prefix $(ECO_NAME) --vectors 256 --attempts 1 \
	     --tcl $(ECO_DIR)/case/patch.tcl --report $(ECO_DIR)/case/patch.rpt > $(ECO_DIR)/case/patch.log 2>&1; then \
	  echo "eco-patch-case: FAIL, a patch from 256 vectors was accepted"; exit 1; fi
	grep "differs from the synthesized one" $(ECO_DIR)/case/patch.log
	@echo "eco-patch-case: PASS, the patch from 256 vectors was refused"

# ----------------------------------------------------------------------------
# Layout: place, route and repair the patch on a copy of the routed database
# ----------------------------------------------------------------------------

$(ECO_RESULTS)/5_route.odb: $(ECO_EDITS) $(FLOW_RESULTS)/6_final.odb $(PROJECT_DIR)/flow/eco.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	$(ECO_FLOW_MAKE) ECO_PATCH_TCL=$(ECO_EDITS) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=5_eco run

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW_MAKE) do-finish
	$(ECO_FLOW_MAKE) do-gds
	$(ECO_FLOW_MAKE) RUN_SCRIPT=$(PROJECT_DIR)/flow/report_stage.tcl REPORT_STAGE=6_final \
	  REPORT_PARASITICS=extraction RUN_LOG_NAME_STEM=6_report_stage run

# ----------------------------------------------------------------------------
# Pictures of the ECO's layout
# ----------------------------------------------------------------------------

.PHONY: eco-pictures
eco-pictures: $(FLOW_WORK)/scheduler_eco1_final.png $(FLOW_WORK)/scheduler_eco1_final_small.png

$(FLOW_WORK)/scheduler_eco1_final.png: $(ECO_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.12 \
	  FLOW_HOME=$(FLOW_HOME) $(PIN_CPUS) openroad -exit -no_splash $(PROJECT_DIR)/flow/picture.tcl \
	  > $(ECO_LOGS)/6_picture.log 2>&1

$(FLOW_WORK)/scheduler_eco1_final_small.png: $(ECO_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.35 \
	  FLOW_HOME=$(FLOW_HOME) $(PIN_CPUS) openroad -exit -no_splash $(PROJECT_DIR)/flow/picture.tcl \
	  > $(ECO_LOGS)/6_picture_small.log 2>&1
