# ============================================================================
# clear.mk
# Tile clear fix in the metal layers of release 3.1
# ============================================================================

CLEAR_BUILD    = $(BUILD_DIR)/clear
CLEAR_RESULTS  = $(FLOW_WORK)/results/asap7/frg_slice/clear
CLEAR_REPORTS  = $(FLOW_WORK)/reports/asap7/frg_slice/clear
CLEAR_DIR      = $(FLOW_WORK)/clear

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# Release 3.1's sources stay as they are. The patches make a copy of them
# with CLEAR in the specification, interface, model, RTL, bench, cases and
# unit tests, in which the copy's own makefiles run the tests.
CLEAR_SRC       = $(CLEAR_BUILD)/src
CLEAR_PATCHES   = $(wildcard $(addprefix $(PROJECT_ROOT)/eco/,doc.patch rtl.patch model.patch bench.patch unit.patch))
CLEAR_COPIED    = rtl tb tests model doc design.json tools/bench_sim.mk
CLEAR_SYNTH     = $(CLEAR_BUILD)/synth/frg_slice.v
CLEAR_DESIGN    = $(PROJECT_ROOT)/eco/design.json
CLEAR_RTL       = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("$(CLEAR_DESIGN)"))["files"]))' 2>/dev/null))
CLEAR_SRC_MAKE  = $(MAKE) --no-print-directory -C $(CLEAR_SRC) BUILD=$(CLEAR_BUILD) THREADS=$(NUM_CORES)

CLEAR_SOURCE_INPUTS = $(CLEAR_PATCHES) $(addprefix $(PROJECT_ROOT)/,$(shell cd $(PROJECT_ROOT) && \
  find $(CLEAR_COPIED) -type f | sort))
CLEAR_SYNTH_INPUTS  = $(CLEAR_BUILD)/source.sha256 $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/constraints/func.sdc \
  /opt/signoff/sdc.tcl

.PHONY: clear-source clear-synth clear-test clear-unit

$(CLEAR_BUILD)/source.sha256: stamps-force
	$(call stamp,$@,$(CLEAR_SOURCE_INPUTS),)

$(CLEAR_BUILD)/synth.sha256: $(CLEAR_BUILD)/source.sha256 stamps-force
	$(call stamp,$@,$(CLEAR_SYNTH_INPUTS),$(TOOL_VERSIONS) $(FLAVOURS))

clear-source: $(CLEAR_SRC)/.patched

$(CLEAR_SRC)/.patched: $(CLEAR_BUILD)/source.sha256
	rm -rf $(CLEAR_SRC)
	mkdir -p $(CLEAR_SRC)/tools
	cd $(PROJECT_ROOT) && cp -r rtl tb tests model doc design.json $(CLEAR_SRC)/ && cp tools/bench_sim.mk $(CLEAR_SRC)/tools/
	for patch in $(CLEAR_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(CLEAR_SRC) < $$patch || exit 1; done
	$(CLEAR_SRC_MAKE) -f model/model.mk cases-check MODEL_BUILD=$(CLEAR_BUILD)/model
	touch $@

# Synthesis of the copy: the reference of the equivalence check
clear-synth: $(CLEAR_SYNTH)

$(CLEAR_SYNTH): $(CLEAR_BUILD)/synth.sha256 $(CLEAR_SRC)/.patched
	@mkdir -p $(CLEAR_BUILD)/synth/reports
	$(call synthesize,$@.new,$(CLEAR_BUILD)/synth/reports,$(CLEAR_RTL),$(PROJECT_ROOT)/constraints/func.sdc,$(NUM_CORES),$(FLAVOURS))
	@mv $@.new $@
	@grep -h "Chip area\|cells$$" $(CLEAR_BUILD)/synth/reports/cells.txt | tail -2

# Unit tests of the changed units (control with the state file, and the
# pause at the top level) on the copy at L = 2, as CI runs them; make
# clear-test runs every unit test of the copy
clear-unit: $(CLEAR_SRC)/.patched
	$(CLEAR_SRC_MAKE) -f model/model.mk model-test MODEL_BUILD=$(CLEAR_BUILD)/model
	$(CLEAR_SRC_MAKE) -f model/model.mk -f tb/bench.mk unit-core unit-pause UNIT_LANES=2 \
	  MODEL_BUILD=$(CLEAR_BUILD)/model

# Model self-test, every unit test at every lane count and the bench of the
# copy; every release case runs unchanged beside the new ones
clear-test: $(CLEAR_SRC)/.patched
	$(CLEAR_SRC_MAKE) -f model/model.mk model-test MODEL_BUILD=$(CLEAR_BUILD)/model
	$(CLEAR_SRC_MAKE) -f model/model.mk -f tb/bench.mk unit ENABLE_LANES="$(or $(ENABLE_LANES),1 2 4)" \
	  MODEL_BUILD=$(CLEAR_BUILD)/model
	$(CLEAR_SRC_MAKE) -f model/model.mk -f tb/bench.mk bench MODEL_BUILD=$(CLEAR_BUILD)/model

# Tap pins that the scratch router reported walled in (DRT-9911), where a
# branch shorted to a neighbour; the next nearest pin of the net is taken
CLEAR_WALLED_IN = u_ctrl._0618_/A

# ----------------------------------------------------------------------------
# Fix stage on release 3.1's final database
# ----------------------------------------------------------------------------
# The stage connects spares by name, cuts the loads that leave their nets on
# M1 to M3, routes the new branches in a scratch session where every other
# shape is held, splices them into the DEF, compares the held layers, and
# builds the fixed database, which the flow's final report and GDS stream
# then take as the fill stage of a variant of its own.
CLEAR_FILES  = $(CLEAR_DIR)/frg_slice.def $(CLEAR_DIR)/frg_slice.gds $(CLEAR_DIR)/frg_slice.v \
  $(CLEAR_DIR)/scan_chains.txt $(CLEAR_DIR)/spares_used.txt
CLEAR_INPUTS = $(ECO_DIR)/frg_slice.def $(ECO_RESULTS)/6_final.spef $(RESULTS)/scan_chains_tree.txt \
  $(addprefix $(PROJECT_ROOT)/eco/,clear.mk clear_connect.tcl clear_def.py clear_route.tcl clear_database.tcl \
  clear_timing.tcl) $(PROJECT_ROOT)/flow/config.mk
CLEAR_PYTHON = $(PYTHON) $(PROJECT_ROOT)/eco/clear_def.py

.PHONY: clear clear-report clear-timing
$(CLEAR_BUILD)/fix.sha256: stamps-force
	@test -f $(ECO_DIR)/frg_slice.def || { echo "clear: release 3.1's layout is missing (make eco)"; exit 1; }
	$(call stamp,$@,$(CLEAR_INPUTS),$(TOOL_VERSIONS) $(FLOW_DONT_USE) $(NUM_CORES) $(CLEAR_WALLED_IN))

clear: $(CLEAR_FILES)

$(CLEAR_FILES) &: $(CLEAR_BUILD)/fix.sha256
	@rm -rf $(CLEAR_RESULTS) $(CLEAR_REPORTS)
	@mkdir -p $(CLEAR_RESULTS) $(CLEAR_REPORTS) $(CLEAR_DIR)
	cp $(ECO_RESULTS)/6_final.odb  $(CLEAR_RESULTS)/clear_start.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(CLEAR_RESULTS)/clear_start.sdc
	cp $(ECO_RESULTS)/6_final.spef $(CLEAR_RESULTS)/clear_start.spef
	$(ORFS) FLOW_VARIANT=clear run RUN_SCRIPT=$(PROJECT_ROOT)/eco/clear_connect.tcl RUN_LOG_NAME_STEM=clear_connect \
	  CLEAR_REPORT=$(CLEAR_REPORTS)/clear_connect.rpt CLEAR_CHAINS_IN=$(RESULTS)/scan_chains_tree.txt \
	  CLEAR_WALLED_IN="$(CLEAR_WALLED_IN)"
	$(CLEAR_PYTHON) cut --input $(CLEAR_RESULTS)/clear_connected.def --edits $(CLEAR_RESULTS)/clear_edits.txt \
	  --output $(CLEAR_RESULTS)/clear_cut.def --report $(CLEAR_REPORTS)/clear_cut.rpt
	$(ORFS) FLOW_VARIANT=clear run RUN_SCRIPT=$(PROJECT_ROOT)/eco/clear_route.tcl RUN_LOG_NAME_STEM=clear_route \
	  CLEAR_CUT_DEF=$(CLEAR_RESULTS)/clear_cut.def CLEAR_EDITS=$(CLEAR_RESULTS)/clear_edits.txt \
	  CLEAR_ROUTE_REPORT=$(CLEAR_REPORTS)/clear_route.rpt CLEAR_ROUTE_DRC=$(CLEAR_REPORTS)/clear_route_drc.rpt
	$(CLEAR_PYTHON) splice --input $(CLEAR_RESULTS)/clear_cut.def --routed $(CLEAR_RESULTS)/clear_branches.def \
	  --branches $(CLEAR_RESULTS)/clear_branches.txt --edits $(CLEAR_RESULTS)/clear_edits.txt \
	  --output $(CLEAR_RESULTS)/clear_spliced.def --report $(CLEAR_REPORTS)/clear_splice.rpt
	$(CLEAR_PYTHON) compare --start $(ECO_DIR)/frg_slice.def --fixed $(CLEAR_RESULTS)/clear_spliced.def \
	  --report $(CLEAR_REPORTS)/clear_layers.rpt
	$(ORFS) FLOW_VARIANT=clear run RUN_SCRIPT=$(PROJECT_ROOT)/eco/clear_database.tcl RUN_LOG_NAME_STEM=clear_database \
	  CLEAR_SPLICED_DEF=$(CLEAR_RESULTS)/clear_spliced.def CLEAR_DRC_REPORT=$(CLEAR_REPORTS)/clear_drc.rpt \
	  CLEAR_EDITS=$(CLEAR_RESULTS)/clear_edits.txt
	cp $(CLEAR_RESULTS)/clear_start.sdc $(CLEAR_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=clear do-6_report do-gds
	cp $(CLEAR_RESULTS)/6_1_fill.sdc $(CLEAR_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=clear run RUN_SCRIPT=$(PROJECT_ROOT)/eco/clear_timing.tcl RUN_LOG_NAME_STEM=clear_timing \
	  CLEAR_TIMING_REPORT=$(CLEAR_REPORTS)/clear_timing.rpt CLEAR_SPARES=$(CLEAR_RESULTS)/clear_spares.txt
	cp $(CLEAR_RESULTS)/6_final.def $(CLEAR_DIR)/frg_slice.def
	cp $(CLEAR_RESULTS)/6_final.gds $(CLEAR_DIR)/frg_slice.gds
	cp $(CLEAR_RESULTS)/6_final.v   $(CLEAR_DIR)/frg_slice.v
	cp $(CLEAR_RESULTS)/scan_chains_tree.txt $(CLEAR_DIR)/scan_chains.txt
	cp $(CLEAR_RESULTS)/clear_spares.txt $(CLEAR_DIR)/spares_used.txt

# Timing of the fixed database again, without the rest of the stage
clear-timing:
	@test -f $(CLEAR_RESULTS)/6_final.odb || { echo "clear-timing: the fixed database is missing (make clear)"; exit 1; }
	$(ORFS) FLOW_VARIANT=clear run RUN_SCRIPT=$(PROJECT_ROOT)/eco/clear_timing.tcl RUN_LOG_NAME_STEM=clear_timing \
	  CLEAR_TIMING_REPORT=$(CLEAR_REPORTS)/clear_timing.rpt CLEAR_SPARES=$(CLEAR_RESULTS)/clear_spares.txt

clear-report:
	@cat $(CLEAR_REPORTS)/clear_connect.rpt $(CLEAR_REPORTS)/clear_cut.rpt $(CLEAR_REPORTS)/clear_route.rpt \
	  $(CLEAR_REPORTS)/clear_splice.rpt $(CLEAR_REPORTS)/clear_layers.rpt $(CLEAR_REPORTS)/clear_timing.rpt

# ----------------------------------------------------------------------------
# Views and own checks on the fixed layout
# ----------------------------------------------------------------------------
# Release 3.1's targets run again with their folders and variant pointed at
# the fixed layout, so that release 3.1's own results stay as they are.
CLEAR_VIEWS   = $(BUILD_DIR)/views_clear
CLEAR_LAYOUT  = ECO_DIR=$(CLEAR_DIR) ECO_RESULTS=$(CLEAR_RESULTS) VIEWS_VARIANT=clear \
  VIEWS_DIR=$(CLEAR_VIEWS) VIEWS_WORK=$(FLOW_WORK)/views_work_clear \
  VIEWS_SPARES_ARGS="VIEWS_SPARES_USED=$(CLEAR_DIR)/spares_used.txt VIEWS_SPARES_FIX=clear"
CLEAR_MAKE    = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile

# Release 3.1's final and ECO stages are taken as they stand and never remade here
CLEAR_KEEP    = $(addprefix -o ,$(FINAL_FILES) $(ECO_FILES) $(CLEAR_BUILD)/fix.sha256)

.PHONY: clear-views clear-views-check clear-check-lef clear-lef-same clear-state-file-report clear-hold-report \
  clear-slvt-share clear-area-outline clear-unit-cells clear-picture clear-xcheck

clear-views: $(CLEAR_FILES)
	$(CLEAR_MAKE) $(CLEAR_KEEP) views $(CLEAR_LAYOUT)

clear-check-lef: $(CLEAR_FILES)
	$(CLEAR_MAKE) $(CLEAR_KEEP) check-lef $(CLEAR_LAYOUT)

clear-views-check: $(CLEAR_FILES)
	$(CLEAR_MAKE) $(CLEAR_KEEP) views-check $(CLEAR_LAYOUT)

# The fix must leave the abstract that the chip uses exactly as it was
clear-lef-same: clear-views
	@test -f $(VIEWS_DIR)/frg_slice.lef || { echo "FAIL  LEF: release 3.1's $(VIEWS_DIR)/frg_slice.lef is missing (make views)"; exit 1; }
	@if cmp -s $(VIEWS_DIR)/frg_slice.lef $(CLEAR_VIEWS)/frg_slice.lef; then \
	  echo "PASS  LEF: the fix's abstract equals release 3.1's"; \
	else diff $(VIEWS_DIR)/frg_slice.lef $(CLEAR_VIEWS)/frg_slice.lef | head -20; \
	  echo "FAIL  LEF: the fix's abstract differs from release 3.1's"; exit 1; fi

clear-state-file-report: $(CLEAR_FILES)
	$(CLEAR_MAKE) $(CLEAR_KEEP) state-file-report FLOW_VARIANT=clear REPORTS=$(CLEAR_REPORTS)

clear-hold-report: $(CLEAR_FILES)
	$(CLEAR_MAKE) $(CLEAR_KEEP) hold-report ECO_RESULTS=$(CLEAR_RESULTS) REPORTS=$(CLEAR_REPORTS)

clear-slvt-share: $(CLEAR_FILES)
	$(CLEAR_MAKE) $(CLEAR_KEEP) slvt-share CHECK_STAGE=eco ECO_DIR=$(CLEAR_DIR)

clear-area-outline: $(CLEAR_FILES)
	$(CLEAR_MAKE) $(CLEAR_KEEP) area-outline CHECK_STAGE=eco ECO_DIR=$(CLEAR_DIR)

clear-unit-cells: $(CLEAR_FILES)
	$(CLEAR_MAKE) unit-cells PICTURE_DEF=$(CLEAR_DIR)/frg_slice.def

clear-picture: $(CLEAR_FILES)
	$(CLEAR_MAKE) picture PICTURE_DEF=$(CLEAR_DIR)/frg_slice.def

# Four-state run of the patched design: no control output unknown after reset
clear-xcheck: $(CLEAR_SRC)/.patched
	$(CLEAR_SRC_MAKE) -f model/model.mk -f tb/bench.mk xcheck MODEL_BUILD=$(CLEAR_BUILD)/model

# Hand mutants of the patch against the copy's clear runs of the bench, and
# a mutant that the bench misses against the unit tests of the control and
# pause: each must fail a run. The bad case is an edit of a comment alone,
# which no run can catch, so the check must report it as a survivor and fail.
CLEAR_MUTANTS = $(PYTHON) $(PROJECT_ROOT)/eco/clear_mutants.py --source $(CLEAR_SRC) --design $(CLEAR_SRC)/design.json \
  --threads $(NUM_CORES)

.PHONY: clear-mutants clear-mutants-bad
clear-mutants: $(CLEAR_SRC)/.patched
	$(CLEAR_MUTANTS) --work $(CLEAR_BUILD)/mutants --report $(CLEAR_BUILD)/mutants.txt

clear-mutants-bad: $(CLEAR_SRC)/.patched
	@if $(CLEAR_MUTANTS) --null --work $(CLEAR_BUILD)/mutants_bad > $(CLEAR_BUILD)/mutants_bad.txt 2>&1; then \
	  cat $(CLEAR_BUILD)/mutants_bad.txt; echo "FAIL  the check passed an edit that changes nothing"; exit 1; fi
	@grep -q "^null  *SURVIVED" $(CLEAR_BUILD)/mutants_bad.txt || \
	  { cat $(CLEAR_BUILD)/mutants_bad.txt; echo "FAIL  no survivor reported for the empty edit"; exit 1; }
	@tail -n 2 $(CLEAR_BUILD)/mutants_bad.txt
	@echo "PASS  the mutant check fails on an edit that changes nothing"

# ----------------------------------------------------------------------------
# Own checks of the fixed layout and the equivalence proof
# ----------------------------------------------------------------------------
include $(PROJECT_ROOT)/eco/clear_checks.mk
include $(PROJECT_ROOT)/tools/clear_equivalence.mk
