# ============================================================================
# checks.mk : four-state, scan shift and layout figure checks
# ============================================================================

CHECKS_DIR        = $(BUILD_DIR)/checks
CHECK_CPUS       ?= 3-6
CHECK_PIN         = taskset -c $(CHECK_CPUS)
CASES_DIR         = $(PROJECT_DIR)/tests/cases

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models its cells under the RVT names only, so copies under the LVT
# and SLVT names serve the netlists.
KIT_MODEL_DIR     = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS        = $(notdir $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v)) empty.v
CELL_MODELS       = $(foreach vt,L SL,$(patsubst %.v,$(CHECKS_DIR)/cells/%_$(vt).v,$(KIT_MODELS)))
MACRO_MODELS      = $(PROJECT_DIR)/rtl/sim/fakeregfile_64x64.sv
RTL_MODELS        = $(PROJECT_DIR)/rtl/sim/ICGx1_ASAP7_75t_L.sv $(MACRO_MODELS)

$(CHECKS_DIR)/cells/%_L.v: $(KIT_MODEL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS_DIR)/cells/%_SL.v: $(KIT_MODEL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# ----------------------------------------------------------------------------
# Four-state run after reset
# ----------------------------------------------------------------------------

XCHECK_DIR        = $(CHECKS_DIR)/xcheck
XCHECK_NETLIST   ?= $(SYNTH_NETLIST)
XCHECK_BENCH      = $(PROJECT_DIR)/tests/xcheck_tb.sv
XCHECK            = $(CHECK_PIN) python3 $(PROJECT_DIR)/scripts/xcheck.py --work $(XCHECK_DIR)

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-damaged
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(XCHECK) --label rtl --sim "$(SIM_CHECK)" $(RTL_SOURCES) $(RTL_MODELS) $(XCHECK_BENCH)

xcheck-netlist: $(CELL_MODELS)
	$(XCHECK) --label netlist --sim "$(SIM_NETLIST)" $(CELL_MODELS) $(MACRO_MODELS) $(XCHECK_NETLIST) \
	  $(XCHECK_BENCH)

# A copy of the RTL whose request port loses the reset of its holding flag
xcheck-damaged:
	rm -rf $(XCHECK_DIR)/damaged
	mkdir -p $(XCHECK_DIR)/damaged/rtl
	cp $(RTL_SOURCES) $(XCHECK_DIR)/damaged/rtl
	patch -s -d $(XCHECK_DIR)/damaged -p1 < $(CASES_DIR)/request_ingress_no_reset.patch
	$(XCHECK) --label damaged --sim "$(SIM_CHECK)" $(addprefix $(XCHECK_DIR)/damaged/rtl/,$(notdir $(RTL_SOURCES))) \
	  $(RTL_MODELS) $(XCHECK_BENCH)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# The netlist is written from the placed database on every run, because the
# database is the flow's and make must not rebuild it from here.
SCAN_DIR          = $(CHECKS_DIR)/scan
SCAN_DB          ?= $(FLOW_RESULTS)/3_place.odb
# The chains of the placed database are those as stitched; the routed
# database's are in the chain report that the reorder after the tree writes.
SCAN_REPORT      ?= $(FLOW_REPORTS)/scan_chains_placed.rpt
SCAN_BENCH        = $(PROJECT_DIR)/tests/scan_shift_tb.sv
SCAN_SHIFT        = $(CHECK_PIN) python3 $(PROJECT_DIR)/scripts/scan_shift.py --work $(SCAN_DIR) \
                    --sim "$(SIM_NETLIST)" --report $(SCAN_REPORT) --bench $(SCAN_BENCH)

# The link into the thousandth scan flop of the netlist is cut.
SCAN_CUT_FLOP     = 1000

.PHONY: scan-shift scan-shift-cut scan-netlist
scan-netlist:
	mkdir -p $(SCAN_DIR)
	test -f $(SCAN_DB) || { echo "scan_shift: FAIL missing database $(SCAN_DB)"; exit 1; }
	LAYOUT_DB=$(SCAN_DB) LAYOUT_NETLIST=$(SCAN_DIR)/placed.v $(CHECK_PIN) $(LAYOUT_NETLIST_RUN) \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }

scan-shift: scan-netlist $(CELL_MODELS)
	$(SCAN_SHIFT) --netlist $(SCAN_DIR)/placed.v --label placed $(CELL_MODELS) $(MACRO_MODELS)

scan-shift-cut: scan-netlist $(CELL_MODELS)
	awk -v target=$(SCAN_CUT_FLOP) '/^ SDFH/ { count++; if (count == target) { cut = 1; print "cut: scan input of " $$2 > "/dev/stderr" } } \
	  cut && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI()"); cut = 0; done = 1 } { print } \
	  END { if (!done) { print "cut: no scan flop $(SCAN_CUT_FLOP)" > "/dev/stderr"; exit 1 } }' \
	  $(SCAN_DIR)/placed.v > $(SCAN_DIR)/cut.v
	$(SCAN_SHIFT) --netlist $(SCAN_DIR)/cut.v --label cut $(CELL_MODELS) $(MACRO_MODELS)

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------

# Sessions run side by side, one thread each: the physical figures, then
# timing at each corner and mode. OpenROAD reads no database of the layout
# tool, so the layout comes as a DEF. Without a SPEF the parasitics are
# estimated from placement.
FIGURES_DIR       = $(CHECKS_DIR)/figures
FIGURES_DEF      ?= $(FLOW_RESULTS)/3_place.odb.def
FIGURES_START_DEF ?= $(FLOW_RESULTS)/2_floorplan.odb.def
FIGURES_SPEF_SS  ?=
FIGURES_SPEF_FF  ?=
FIGURES_SESSIONS ?= physical SS_func SS_shift FF_func FF_shift
FIGURES_SDC_STEM ?= scheduler_
FIGURES_TCL       = $(PROJECT_DIR)/scripts/layout_figures.tcl

# Arguments: DEF, floorplan DEF, sessions, folder
define run_figures
	rm -rf $(4)
	mkdir -p $(4)
	cd $(4) && for session in $(3); do \
	  corner=$${session%_*}; mode=$${session#*_}; spef=; \
	  [ $$session = physical ] && corner= mode=; \
	  [ "$$corner" = SS ] && spef="$(FIGURES_SPEF_SS)"; \
	  [ "$$corner" = FF ] && spef="$(FIGURES_SPEF_FF)"; \
	  ( FIGURES_DEF=$(1) FIGURES_START_DEF=$(2) FIGURES_SPEF=$$spef FIGURES_CORNER=$$corner FIGURES_MODE=$$mode \
	    FIGURES_SDC_STEM=$(FIGURES_SDC_STEM) \
	    FIGURES_WORK=$(4) PROJECT_DIR=$(PROJECT_DIR) \
	    $(CHECK_PIN) openroad -exit -no_splash -threads 1 $(FIGURES_TCL) > $$session.log 2>&1; \
	    echo $$? > $$session.status ) & \
	done; wait; \
	failed=0; for session in $(3); do \
	  grep -E '^(PASS|FAIL|note:|      report:|layout_figures )' $$session.log; \
	  [ "$$(cat $$session.status)" = 0 ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "layout_figures: FAIL in $$failed of $(words $(3)) sessions"; exit 1; fi; \
	echo "layout_figures: PASS in $(words $(3)) sessions"
endef

.PHONY: layout-figures layout-figures-case
layout-figures:
	$(call run_figures,$(FIGURES_DEF),$(FIGURES_START_DEF),$(FIGURES_SESSIONS),$(FIGURES_DIR))

# Trunks of a small routed case lie mostly below M5.
layout-figures-case:
	$(call run_figures,$(CASES_DIR)/clock_trunk_low_layers.def,$(CASES_DIR)/clock_trunk_low_layers.def,physical,$(CHECKS_DIR)/figures_case)
