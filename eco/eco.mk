# ============================================================================
# eco.mk
# Facet enable ECO on release 2.1's routed database
# ============================================================================

# Release 2.1's sources stay as they are. The patches below make a copy of
# them with the facet enable register, its model, bench and cases, and the
# ECO stage changes a copy of release 2.1's routed database to match it.
ECO_BUILD    = $(BUILD_DIR)/eco
ECO_SRC      = $(ECO_BUILD)/src
ECO_PATCHES  = $(wildcard $(addprefix $(PROJECT_ROOT)/eco/,rtl.patch model.patch bench.patch))
ECO_COPIED   = rtl tb tests model
ECO_SYNTH    = $(ECO_BUILD)/synth/frg_slice.v
ECO_DESIGN   = $(PROJECT_ROOT)/eco/design.json
ECO_RTL      = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))'))

ENABLE_RESULTS = $(FLOW_WORK)/results/asap7/frg_slice/enable
ENABLE_REPORTS = $(FLOW_WORK)/reports/asap7/frg_slice/enable
ENABLE_DIR     = $(FLOW_WORK)/enable
ENABLE_FILES   = $(ENABLE_DIR)/frg_slice.def $(ENABLE_DIR)/frg_slice.gds $(ENABLE_DIR)/frg_slice.v

ECO_SOURCE_INPUTS = $(ECO_PATCHES) $(addprefix $(PROJECT_ROOT)/,$(shell cd $(PROJECT_ROOT) && find $(ECO_COPIED) -type f | sort))
ECO_SYNTH_INPUTS  = $(ECO_BUILD)/source.sha256 $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/constraints/func.sdc \
  /opt/signoff/sdc.tcl
ENABLE_INPUTS     = $(FLOW_WORK)/eco/frg_slice.def $(ECO_SYNTH) $(PROJECT_ROOT)/eco/facet_enable.tcl \
  $(PROJECT_ROOT)/flow/config.mk

.PHONY: eco-source eco-synth enable enable-report

$(ECO_BUILD)/source.sha256: stamps-force
	$(call stamp,$@,$(ECO_SOURCE_INPUTS),)

$(ECO_BUILD)/synth.sha256: $(ECO_BUILD)/source.sha256 stamps-force
	$(call stamp,$@,$(ECO_SYNTH_INPUTS),$(TOOL_VERSIONS) $(FLAVOURS))

$(ECO_BUILD)/enable.sha256: stamps-force
	@for file in $(FLOW_WORK)/eco/frg_slice.def $(ECO_SYNTH); do \
	  test -f $$file || { echo "enable: $$file is missing (make eco, make eco-synth)"; exit 1; }; done
	$(call stamp,$@,$(ENABLE_INPUTS),$(TOOL_VERSIONS) $(FLOW_DONT_USE) $(NUM_CORES))

# ----------------------------------------------------------------------------
# Patched copy of the sources, with the cases of the changed design
# ----------------------------------------------------------------------------
# The release cases must come out of the changed model byte for byte, and
# the new cases are generated beside them in the copy.
eco-source: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_BUILD)/source.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(PROJECT_ROOT) && cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f model/model.mk cases-check
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f model/model.mk cases-enable ENABLE_CASE_DIR=tests/cases
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the copy: the reference of the equivalence check
# ----------------------------------------------------------------------------
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_BUILD)/synth.sha256 $(ECO_SRC)/.patched
	@mkdir -p $(ECO_BUILD)/synth/reports
	$(call synthesize,$@.new,$(ECO_BUILD)/synth/reports,$(ECO_RTL),$(PROJECT_ROOT)/constraints/func.sdc,$(NUM_CORES),$(FLAVOURS))
	@mv $@.new $@
	@grep -h "Chip area\|cells$$" $(ECO_BUILD)/synth/reports/cells.txt | tail -2

# ----------------------------------------------------------------------------
# ECO stage: the change at named points of release 2.1's routed database
# ----------------------------------------------------------------------------
# It writes its database as the fill stage of a variant of its own, and the
# flow's final report and GDS stream run on that variant.
enable: $(ENABLE_FILES)

$(ENABLE_FILES) &: $(ECO_BUILD)/enable.sha256
	@mkdir -p $(ENABLE_RESULTS) $(ENABLE_REPORTS) $(ENABLE_DIR)
	$(ORFS) FLOW_VARIANT=enable run RUN_SCRIPT=$(PROJECT_ROOT)/eco/facet_enable.tcl RUN_LOG_NAME_STEM=facet_enable \
	  ENABLE_REPORT=$(ENABLE_REPORTS)/facet_enable.rpt ENABLE_REPORTS=$(ENABLE_REPORTS) \
	  ENABLE_SYNTH_NETLIST=$(ECO_SYNTH) ENABLE_CHAINS_IN=$(RESULTS)/scan_chains.txt
	$(ORFS) FLOW_VARIANT=enable do-6_report do-gds
	cp $(ENABLE_RESULTS)/6_final.def $(ENABLE_DIR)/frg_slice.def
	cp $(ENABLE_RESULTS)/6_final.gds $(ENABLE_DIR)/frg_slice.gds
	cp $(ENABLE_RESULTS)/6_final.v   $(ENABLE_DIR)/frg_slice.v
	cp $(ENABLE_RESULTS)/6_1_fill.sdc $(ENABLE_RESULTS)/6_final.sdc
	@head -20 $(ENABLE_REPORTS)/facet_enable.rpt

enable-report:
	@cat $(ENABLE_REPORTS)/facet_enable.rpt

# ----------------------------------------------------------------------------
# Own checks, views and pictures on the ECO's layout
# ----------------------------------------------------------------------------
# The release's targets run again with their folders and variant pointed at
# the ECO's layout, so that release 2.1's own results stay as they are.
ENABLE_LOGS   = $(FLOW_WORK)/logs/asap7/frg_slice/enable
ENABLE_VIEWS  = $(BUILD_DIR)/views_enable
ENABLE_CHECKS = $(ECO_BUILD)/checks

ENABLE_LAYOUT  = ECO_DIR=$(ENABLE_DIR) ECO_RESULTS=$(ENABLE_RESULTS) VIEWS_VARIANT=enable \
  VIEWS_DIR=$(ENABLE_VIEWS) VIEWS_WORK=$(FLOW_WORK)/views_work_enable
ENABLE_MAKE    = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile

# Release 2.1's final stage is taken as it stands and never remade here
ENABLE_KEEP    = $(addprefix -o ,$(FINAL_FILES))

.PHONY: enable-clock-check enable-state-file-report enable-scan-flush enable-slvt-share enable-area-outline \
  enable-views enable-views-check enable-check-lef enable-lef-same enable-hold-report \
  enable-unit-cells enable-xcheck enable-picture enable-unit

enable-clock-check: $(ENABLE_FILES)
	$(ENABLE_MAKE) $(ENABLE_KEEP) clock-check FLOW_VARIANT=enable REPORTS=$(ENABLE_REPORTS)

enable-state-file-report: $(ENABLE_FILES)
	$(ENABLE_MAKE) $(ENABLE_KEEP) state-file-report FLOW_VARIANT=enable REPORTS=$(ENABLE_REPORTS)

enable-scan-flush: $(ENABLE_FILES)
	$(ENABLE_MAKE) scan-flush CHECK_STAGE=eco ECO_DIR=$(ENABLE_DIR) CHECKS_DIR=$(ENABLE_CHECKS) \
	  SCAN_CHAINS=$(ENABLE_RESULTS)/scan_chains.txt

enable-slvt-share: $(ENABLE_FILES)
	$(ENABLE_MAKE) slvt-share CHECK_STAGE=eco ECO_DIR=$(ENABLE_DIR)

enable-area-outline: $(ENABLE_FILES)
	$(ENABLE_MAKE) area-outline CHECK_STAGE=eco ECO_DIR=$(ENABLE_DIR)

enable-views: $(ENABLE_FILES)
	$(ENABLE_MAKE) $(ENABLE_KEEP) views $(ENABLE_LAYOUT)

enable-check-lef: $(ENABLE_FILES)
	$(ENABLE_MAKE) $(ENABLE_KEEP) check-lef $(ENABLE_LAYOUT)

enable-views-check: $(ENABLE_FILES)
	$(ENABLE_MAKE) $(ENABLE_KEEP) views-check $(ENABLE_LAYOUT)

# The ECO must leave the abstract that the chip uses exactly as it was
enable-lef-same: enable-views
	@test -f $(VIEWS_DIR)/frg_slice.lef || { echo "FAIL  LEF: release 2.1's $(VIEWS_DIR)/frg_slice.lef is missing (make views)"; exit 1; }
	@if cmp -s $(VIEWS_DIR)/frg_slice.lef $(ENABLE_VIEWS)/frg_slice.lef; then \
	  echo "PASS  LEF: the ECO's abstract equals release 2.1's"; \
	else diff $(VIEWS_DIR)/frg_slice.lef $(ENABLE_VIEWS)/frg_slice.lef | head -20; \
	  echo "FAIL  LEF: the ECO's abstract differs from release 2.1's"; exit 1; fi

enable-hold-report: $(ENABLE_FILES)
	$(ENABLE_MAKE) $(ENABLE_KEEP) hold-report ECO_RESULTS=$(ENABLE_RESULTS) REPORTS=$(ENABLE_REPORTS)

enable-unit-cells: $(ENABLE_FILES)
	$(ENABLE_MAKE) unit-cells PICTURE_DEF=$(ENABLE_DIR)/frg_slice.def

enable-picture: $(ENABLE_FILES)
	$(ENABLE_MAKE) picture PICTURE_DEF=$(ENABLE_DIR)/frg_slice.def

# Four-state run of the changed design: no control output unknown after reset
enable-xcheck: $(ECO_SRC)/.patched
	$(ENABLE_MAKE) xcheck BENCH_BUILD=$(ECO_BUILD)/bench \
	  BENCH_FILES="$(ECO_SRC)/tb/frg_slice_tb.sv tb/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv $(ECO_RTL)"

# Unit test of control, state file, lanes and tiles on the changed RTL
enable-unit: $(ECO_SRC)/.patched
	$(ENABLE_MAKE) unit-core BENCH_BUILD=$(ECO_BUILD)/bench \
	  UNIT_FILES="$(ECO_SRC)/tests/unit/frg_core_tb.sv tb/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv $(ECO_RTL)"

# ----------------------------------------------------------------------------
# Mutants of the patch against the ECO's bench runs
# ----------------------------------------------------------------------------
# The sign-off command draws its mutants over the whole design, so the patch
# gets its own. The bad case, an edit that changes nothing, must survive.
.PHONY: eco-patch-mutants eco-patch-mutants-bad
ECO_PATCH_MUTANTS = $(PYTHON) $(PROJECT_ROOT)/eco/patch_mutants.py --source $(ECO_SRC) --design $(ECO_DESIGN) \
  --threads $(NUM_CORES)

eco-patch-mutants: $(ECO_SRC)/.patched
	$(ECO_PATCH_MUTANTS) --work $(ECO_BUILD)/patch_mutants

eco-patch-mutants-bad: $(ECO_SRC)/.patched
	@if $(ECO_PATCH_MUTANTS) --work $(ECO_BUILD)/patch_mutants_bad --null; then \
	  echo "eco-patch-mutants-bad: an edit that changes nothing was reported caught"; exit 1; fi
	@echo "eco-patch-mutants-bad: the edit that changes nothing survived and the check failed, as it must"
