# ============================================================================
# eco2.mk : metal-only ECO on the spare-cell base of release 1.5
# ============================================================================

# The part's patched copy (lowpower.mk) takes this ECO's patch on top, in a
# folder of its own. The patched copy is synthesized in full, and its
# changed registers' cones are mapped onto the spare cells of the base's
# routed layout (spare.mk), in a stage variant of the part's build folder.

ECO2_NAME        = eco2
ECO2_CONFIG      = signoff/scheduler_eco2.toml
ECO2_PATCH      ?= $(PROJECT_DIR)/eco/scheduler_eco2.patch
ECO2_DIR         = $(PROJECT_DIR)/build/$(ECO2_NAME)
ECO2_SOURCE_DIR  = $(ECO2_DIR)/src
ECO2_SOURCES     = $(ECO2_SOURCE_DIR)/.patched
ECO2_SYNTH_DIR   = $(ECO2_DIR)/synth
ECO2_SYNTH       = $(ECO2_SYNTH_DIR)/scheduler.v
ECO2_RESULTS     = $(LP_WORK)/results/asap7/scheduler/$(ECO2_NAME)
ECO2_LOGS        = $(LP_WORK)/logs/asap7/scheduler/$(ECO2_NAME)
ECO2_REPORTS     = $(LP_WORK)/reports/asap7/scheduler/$(ECO2_NAME)
ECO2_SIGNOFF_OUT = build/signoff/scheduler_eco2
ECO2_EXTRACT_OUT = build/signoff/eco2_extract

# ----------------------------------------------------------------------------
# Patched copy of the part's sources
# ----------------------------------------------------------------------------

.PHONY: eco2-sources eco2-synth
eco2-sources: $(ECO2_SOURCES)
eco2-synth: $(ECO2_SYNTH)

$(ECO2_SOURCES): $(LP_SOURCES) $(ECO2_PATCH)
	rm -rf $(ECO2_SOURCE_DIR)
	mkdir -p $(ECO2_SOURCE_DIR)
	cp -r $(LP_SOURCE_DIR)/rtl $(LP_SOURCE_DIR)/model $(LP_SOURCE_DIR)/tb $(ECO2_SOURCE_DIR)
	cd $(ECO2_SOURCE_DIR) && patch -p1 --no-backup-if-mismatch < $(ECO2_PATCH)
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched copy, with the part's script and settings
# ----------------------------------------------------------------------------

$(ECO2_SYNTH): $(ECO2_SOURCES) $(FLOW_SDC) $(SYNTH_SCRIPT) $(LONGLIFE_TCL)
	mkdir -p $(ECO2_SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_SOURCES="$$(ls $(ECO2_SOURCE_DIR)/rtl/*.sv)" \
	  SYNTH_OUT=$(ECO2_SYNTH_DIR) $(PIN_CPUS) $(SYNTH_RUN) > $(ECO2_SYNTH_DIR)/synth.log 2>&1
	grep -A3 "cells$$" $(ECO2_SYNTH_DIR)/cells.rpt | head -4

# ----------------------------------------------------------------------------
# Mapping onto the spare cells of the base
# ----------------------------------------------------------------------------

# The base's routed netlist, DEF and chains are read, and the edits, the
# chain report with the added registers and the mapping report written. The
# fix is written as logic over nets of the base near the register
# (ECO2_LOGIC), which the script maps onto the spares and checks against the
# patched RTL's netlist at every register input. A used spare may lie at
# most ECO2_REACH um from the nearest other pin of every net that it joins:
# the one gate in the module next to the register's reaches 31 um.
ECO2_BASE        = $(LP_WORK)/results/asap7/scheduler/spare
ECO2_EDITS       = $(ECO2_DIR)/edits.tcl
ECO2_MAP_REPORT  = $(ECO2_DIR)/map.rpt
ECO2_SCAN_REPORT = $(ECO2_DIR)/scan_chains.rpt
ECO2_REACH      ?= 40
ECO2_LOGIC      ?= $(PROJECT_DIR)/eco/scheduler_eco2.logic
# The added flops' scan inputs are delayed by the set's hold buffers
ECO2_MAP_FLAGS  ?= --scan-delay HB1xp67 HB4xp67
ECO2_LEFS        = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                     asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)
ECO2_MAP_INPUTS  = --routed $(ECO2_BASE)/6_final.v --def $(ECO2_BASE)/6_final.def --lef $(ECO2_LEFS) \
                   --synthesized $(ECO2_SYNTH) --liberty $(ECO_LIBERTY) --prefix $(ECO2_NAME) \
                   --scan-report $(LP_REPORTS)/scan_chains.rpt $(if $(ECO2_LOGIC),--logic $(ECO2_LOGIC)) \
                   $(ECO2_MAP_FLAGS)
# The last --reach given counts, which the case below uses
ECO2_MAP         = $(PIN_CPUS) python3 $(PROJECT_DIR)/scripts/eco_spare.py $(ECO2_MAP_INPUTS) --reach $(ECO2_REACH)

.PHONY: eco2-map eco2-map-case
eco2-map: $(ECO2_EDITS)

$(ECO2_EDITS): $(ECO2_BASE)/6_final.v $(ECO2_BASE)/6_final.def $(ECO2_SYNTH) $(ECO2_LOGIC) \
               $(PROJECT_DIR)/scripts/eco_spare.py $(PROJECT_DIR)/scripts/eco_patch.py
	mkdir -p $(ECO2_DIR)
	$(ECO2_MAP) --scan-report-out $(ECO2_SCAN_REPORT) --tcl $@.new --report $(ECO2_MAP_REPORT) \
	  > $(ECO2_DIR)/map.log 2>&1; status=$$?; cat $(ECO2_DIR)/map.log; \
	  if [ $$status -ne 0 ]; then rm -f $@.new; exit $$status; fi
	mv $@.new $@

# ----------------------------------------------------------------------------
# The mapping's own checks on bad inputs
# ----------------------------------------------------------------------------

# Spoiled copies of the edits (scripts/eco_spare_case.py) are given to the
# script's check alone, and the mapping is run once with a reach that no
# spare meets. Each case passes only if the script stops with its message.
ECO2_CASE_DIR    = $(ECO2_DIR)/case
ECO2_CASES       = old_input:differs.from.the.synthesized.one twice:used.twice tie:tie.left \
                   type:cell.type.outside.the.spare.set far:is.too.far forbidden:unparsed.line \
                   chain:differs.from.the.patched.netlist

# Spoiled copies of the logic (one sed substitution each, dots for spaces):
# a gate of a type outside the set, a place on a spare of another type, and
# one spare placed twice. Each must stop the mapping with its message.
ECO2_LOGIC_CASES = gate_type@CK...=.AND2x2/CK...=.AND3x1@logic.type.of.the.spare.set \
                   place_type@XM...=.spare_2_0_AND2x2_0/XM...=.spare_2_0_OR2x2_0@not.a.AND2x2 \
                   place_twice@NMK2.=.spare_3_0_INVx2_1/NMK2.=.spare_3_0_INVx2_0@is.placed.twice

eco2-map-case: $(ECO2_EDITS)
	rm -rf $(ECO2_CASE_DIR)
	python3 $(PROJECT_DIR)/scripts/eco_spare_case.py --edits $(ECO2_EDITS) --chains $(ECO2_SCAN_REPORT) \
	  --prefix $(ECO2_NAME) --out $(ECO2_CASE_DIR)
	@for entry in $(ECO2_CASES); do \
	  case=$${entry%%:*}; words=$$(echo $${entry#*:} | tr . ' '); log=$(ECO2_CASE_DIR)/$$case.log; \
	  if $(ECO2_MAP) --check --tcl $(ECO2_CASE_DIR)/$$case.tcl --scan-report-out $(ECO2_CASE_DIR)/$${case}_chains.rpt \
	       --report $(ECO2_CASE_DIR)/$$case.rpt > $$log 2>&1; then \
	    echo "eco2-map-case: FAIL, the check passed the $$case case"; exit 1; fi; \
	  if ! grep -q "eco_spare: CHECK.*$$words" $$log; then \
	    tail -3 $$log; echo "eco2-map-case: FAIL, the $$case case stopped for another reason ($$log)"; exit 1; fi; \
	  grep -o "eco_spare: CHECK.*" $$log | cut -c1-240; \
	  echo "eco2-map-case: PASS $$case, the check stopped with '$$words'"; \
	done
	@log=$(ECO2_CASE_DIR)/short.log; \
	  if $(ECO2_MAP) --reach 5 --scan-report-out $(ECO2_CASE_DIR)/short_chains.rpt \
	       --tcl $(ECO2_CASE_DIR)/short.tcl --report $(ECO2_CASE_DIR)/short.rpt > $$log 2>&1; then \
	    echo "eco2-map-case: FAIL, a mapping with a reach of 5 um was accepted"; exit 1; fi; \
	  if ! grep -q "the fix cannot be made on the spare set" $$log; then \
	    tail -3 $$log; echo "eco2-map-case: FAIL, the short case stopped for another reason ($$log)"; exit 1; fi; \
	  grep -o "eco_spare: the fix cannot.*" $$log | cut -c1-240; \
	  echo "eco2-map-case: PASS short, the mapping stopped on spares out of reach"
	@for entry in $(ECO2_LOGIC_CASES); do \
	  case=$${entry%%@*}; rest=$${entry#*@}; edit=$$(echo $${rest%%@*} | tr . ' '); \
	  words=$$(echo $${rest#*@} | tr . ' '); log=$(ECO2_CASE_DIR)/$$case.log; \
	  sed "s/$$edit/" $(ECO2_LOGIC) > $(ECO2_CASE_DIR)/$$case.logic; \
	  if cmp -s $(ECO2_LOGIC) $(ECO2_CASE_DIR)/$$case.logic; then \
	    echo "eco2-map-case: FAIL, the $$case case left the logic as it was"; exit 1; fi; \
	  if $(ECO2_MAP) --logic $(ECO2_CASE_DIR)/$$case.logic --scan-report-out $(ECO2_CASE_DIR)/$${case}_chains.rpt \
	       --tcl $(ECO2_CASE_DIR)/$$case.tcl --report $(ECO2_CASE_DIR)/$$case.rpt > $$log 2>&1; then \
	    echo "eco2-map-case: FAIL, the mapping took the $$case case"; exit 1; fi; \
	  if ! grep -q "eco_spare: .*$$words" $$log; then \
	    tail -3 $$log; echo "eco2-map-case: FAIL, the $$case case stopped for another reason ($$log)"; exit 1; fi; \
	  grep -o "eco_spare: .*$$words.*" $$log | cut -c1-240; \
	  echo "eco2-map-case: PASS $$case, the logic's check stopped with '$$words'"; \
	done

# ----------------------------------------------------------------------------
# Layout: the edits on a copy of the base, the touched nets routed alone
# ----------------------------------------------------------------------------

# The stages run in the part's build folder as the variant eco2: the edits
# (flow/eco2.tcl), the held route of the touched nets (flow/route_held.tcl,
# every other wire as in the base), then timing of every mode at both
# corners and the end check (flow/eco2_timing.tcl), finish and GDS.
ECO2_FLOW_MAKE   = $(FLOW_MAKE) FLOW_VARIANT=$(ECO2_NAME)

.PHONY: eco2 eco2-layout eco2-stages
eco2: eco2-layout
eco2-layout: lp-sources
	$(MAKE) eco2-stages $(LP_VARS)

eco2-stages: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/5_1_eco2.odb: $(ECO2_EDITS) $(ECO2_BASE)/6_final.odb $(ECO2_BASE)/6_final.sdc \
                              $(PROJECT_DIR)/flow/eco2.tcl
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO2_BASE)/6_final.odb $(ECO2_RESULTS)/6_0_base.odb
	cp $(ECO2_BASE)/6_final.sdc $(ECO2_RESULTS)/6_0_base.sdc
	ECO2_EDITS=$(ECO2_EDITS) $(ECO2_FLOW_MAKE) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=5_1_eco2 run

$(ECO2_RESULTS)/5_2_eco2_routed.odb: $(ECO2_RESULTS)/5_1_eco2.odb $(ROUTE_HELD_FILES)
	ROUTE_HELD_INPUT=5_1_eco2 ROUTE_HELD_NETS=$(ECO2_RESULTS)/5_1_eco2_nets.txt \
	  ROUTE_HELD_START=$(ECO2_RESULTS)/5_1_eco2_start.def ROUTE_HELD_OUTPUT=5_2_eco2_routed \
	  $(ECO2_FLOW_MAKE) RUN_SCRIPT=$(ROUTE_HELD_TCL) RUN_LOG_NAME_STEM=5_2_route_held run

$(ECO2_RESULTS)/5_route.odb: $(ECO2_RESULTS)/5_2_eco2_routed.odb $(PROJECT_DIR)/flow/eco2_timing.tcl \
                             $(PROJECT_DIR)/scripts/def_layers.py $(REPAIR_MODES_TCL)
	ECO2_BASE_DEF=$(ECO2_BASE)/6_final.def $(ECO2_FLOW_MAKE) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco2_timing.tcl \
	  RUN_LOG_NAME_STEM=5_3_eco2_timing run

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_route.odb
	$(ECO2_FLOW_MAKE) do-finish
	$(ECO2_FLOW_MAKE) do-gds
	$(REPORT_STAGE) FLOW_VARIANT=$(ECO2_NAME) REPORT_STAGE=6_final REPORT_PARASITICS=extraction \
	  RUN_LOG_NAME_STEM=6_report_stage run

# ----------------------------------------------------------------------------
# Directed run of the clear window on both RTLs
# ----------------------------------------------------------------------------

# The window run, with the ECO's model and bench, must fail on release 1.4's
# RTL and pass on the ECO's
ECO2_WINDOW_DIR  = $(BUILD_DIR)/eco2/window
ECO2_WINDOW_RTL  = $(filter rtl/%,$(BENCH_FILES))
ECO2_WINDOW_TB   = $(ECO2_SOURCE_DIR)/model/scheduler_model.sv $(ECO2_SOURCE_DIR)/tb/scheduler_tb.sv

.PHONY: eco2-window-case
eco2-window-case: eco2-sources
	rm -rf $(ECO2_WINDOW_DIR)
	mkdir -p $(ECO2_WINDOW_DIR)
	cd $(ECO2_WINDOW_DIR) && $(TEST_PIN) $(SIM_CHECK) $(addprefix $(LP_SOURCE_DIR)/,$(ECO2_WINDOW_RTL)) \
	  $(ECO2_WINDOW_TB) $(SIM_TOP) scheduler_tb +test=queue_window > release14.log 2>&1; \
	  grep -m1 -E '^BENCH' release14.log; grep -q '^BENCH FAIL' release14.log || \
	  { echo "eco2-window-case: FAIL, the window run did not fail on release 1.4's RTL"; exit 1; }
	cd $(ECO2_WINDOW_DIR) && $(TEST_PIN) $(SIM_CHECK) $(addprefix $(ECO2_SOURCE_DIR)/,$(ECO2_WINDOW_RTL)) \
	  $(ECO2_WINDOW_TB) $(SIM_TOP) scheduler_tb +test=queue_window > eco2.log 2>&1; \
	  grep -m1 -E '^BENCH' eco2.log; tail -1 eco2.log | grep -qx 'BENCH PASS' || \
	  { echo "eco2-window-case: FAIL, the window run did not pass on the ECO's RTL"; exit 1; }
	@echo "eco2-window-case: PASS, the window run fails on release 1.4's RTL and passes on the ECO's"

# ----------------------------------------------------------------------------
# Pictures of the ECO's layout
# ----------------------------------------------------------------------------

.PHONY: eco2-pictures eco2-picture-files
eco2-pictures: eco2
	$(MAKE) eco2-picture-files $(LP_VARS)

eco2-picture-files: $(LP_WORK)/scheduler_eco2.png $(LP_WORK)/scheduler_eco2_small.png \
                    $(LP_WORK)/scheduler_eco2_nets.png

# The rewired nets over the register file, its two spare modules and their
# neighbourhood (runs/pictures/eco2-r26.png)
ECO2_PICTURE_AREA ?= 55 0 110 22
$(LP_WORK)/scheduler_eco2_nets.png: $(ECO2_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/picture_eco.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.045 \
	  PICTURE_NETS=$(ECO2_RESULTS)/5_3_eco2_changed_nets.txt PICTURE_AREA="$(ECO2_PICTURE_AREA)" \
	  FLOW_HOME=$(FLOW_HOME) $(PIN_CPUS) openroad -exit -no_splash $(PROJECT_DIR)/flow/picture_eco.tcl \
	  > $(ECO2_LOGS)/6_picture_nets.log 2>&1

$(LP_WORK)/scheduler_eco2.png: $(ECO2_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.12 \
	  FLOW_HOME=$(FLOW_HOME) $(PIN_CPUS) openroad -exit -no_splash $(PROJECT_DIR)/flow/picture.tcl \
	  > $(ECO2_LOGS)/6_picture.log 2>&1

$(LP_WORK)/scheduler_eco2_small.png: $(ECO2_RESULTS)/6_final.gds $(PROJECT_DIR)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.35 \
	  FLOW_HOME=$(FLOW_HOME) $(PIN_CPUS) openroad -exit -no_splash $(PROJECT_DIR)/flow/picture.tcl \
	  > $(ECO2_LOGS)/6_picture_small.log 2>&1
