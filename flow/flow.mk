# ============================================================================
# flow.mk
# Synthesis, floorplan and placement targets of frg_slice
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef SRAM_MACRO
include $(PROJECT_ROOT)/flow/memory.mk
endif
ifndef LAYOUT_TOOL
include $(PROJECT_ROOT)/tools/tools.mk
endif

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= $(or $(THREADS),4)
PYTHON     ?= python3

# The RTL files are those of the build's design description, in its order.
ifndef RTL_FILES
RTL_FILES  := $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/$(DESIGN_JSON)"))["files"]))'))
endif
SYNTH_DIR   = $(BUILD_DIR)/synth
FLOW_WORK   = $(BUILD_DIR)/flow
RESULTS     = $(FLOW_WORK)/results/asap7/frg_slice/base
REPORTS     = $(FLOW_WORK)/reports/asap7/frg_slice/base

SYNTH_NETLIST = $(SYNTH_DIR)/frg_slice.v
FLOORPLAN_DB  = $(RESULTS)/2_floorplan.odb
PLACED_DB     = $(RESULTS)/3_3_place_gp.odb
PLACED_DEF    = $(RESULTS)/3_3_place_gp.def

# Cell flavours, as the layout flow takes them, LVT first
FLAVOURS := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(PROJECT_ROOT)/flow/config.mk)

# The platform sets its own list of barred cells, so this one is given on
# the command line: no xp cells, no DFFHQx4, which has no scan twin, and no
# SDFL or DC clock gates.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICGx*DC_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) MEMORY=$(MEMORY) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) $(LAYOUT_FLOW_ARGS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp holds the hash of its inputs' contents and is rewritten
# only when that hash changes, so a stage is redone when an input changes
# and never because a file was merely touched or rebuilt the same.
# $(call stamp,file,inputs,words)
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).files
	@{ cut -c1-64 $(1).files; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

SYNTH_INPUTS = $(RTL_FILES) $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/constraints/func.sdc \
  /opt/signoff/sdc.tcl

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(PROJECT_ROOT)/flow/config.mk $(PROJECT_ROOT)/flow/flow.sdc \
  $(PROJECT_ROOT)/constraints/func.sdc $(PROJECT_ROOT)/flow/floorplan.tcl \
  $(PROJECT_ROOT)/flow/scan_swap.tcl $(PROJECT_ROOT)/flow/pdn.tcl $(PROJECT_ROOT)/flow/check_grid.tcl

# The floorplan is stood for by its own stamp, since its database is not
# written the same twice.
PLACE_INPUTS = $(FLOW_WORK)/floorplan.sha256 $(PROJECT_ROOT)/flow/scan_stitch.tcl \
  $(PROJECT_ROOT)/flow/check_place.tcl $(PROJECT_ROOT)/flow/global_place_hook.tcl \
  $(PROJECT_ROOT)/flow/spare_cells.tcl $(PROJECT_ROOT)/flow/clock_trunk_path.tcl

.PHONY: synth floorplan place place-report area-by-kind check-floorplan check-floorplan-bad stamps-force
stamps-force:

$(SYNTH_DIR)/inputs.sha256: stamps-force
	$(call stamp,$@,$(SYNTH_INPUTS),$(TOOL_VERSIONS) $(FLAVOURS) $(SRAM_MACRO))

$(FLOW_WORK)/floorplan.sha256: $(SYNTH_NETLIST) stamps-force
	$(call stamp,$@,$(FLOORPLAN_INPUTS),$(TOOL_VERSIONS) $(FLOW_DONT_USE) $(NUM_CORES) $(MEMORY))

$(FLOW_WORK)/place.sha256: $(FLOORPLAN_DB) stamps-force
	$(call stamp,$@,$(PLACE_INPUTS),)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(if $(RTL_FILES),,$(error no RTL files in $(PROJECT_ROOT)/rtl))
	@mkdir -p $(SYNTH_DIR)/reports
	$(call synthesize,$@.new,$(SYNTH_DIR)/reports,$(RTL_FILES),$(PROJECT_ROOT)/constraints/func.sdc,$(NUM_CORES),$(FLAVOURS),$(SRAM_MACRO))
	@mv $@.new $@
	@grep -h "Chip area\|cells$$" $(SYNTH_DIR)/reports/cells.txt | tail -2

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, pins, fence, scan flops, taps and grid
# ----------------------------------------------------------------------------
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(FLOW_WORK)/floorplan.sha256
	$(ORFS) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# ----------------------------------------------------------------------------
# Placement through the first global placement
# ----------------------------------------------------------------------------
place: $(PLACED_DB)

$(PLACED_DB) $(PLACED_DEF) &: $(FLOW_WORK)/place.sha256
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
check-floorplan: $(PLACED_DEF)
	$(PYTHON) $(PROJECT_ROOT)/flow/check_floorplan.py --def $(PLACED_DEF) \
	  --config $(PROJECT_ROOT)/flow/config.mk --platform $(FLOW_HOME)/platforms/asap7

# The check must reject a placement with a flipped tile macro, a pin on the
# wrong edge, a missing scan chain and too few spare groups, one of them
# short of a cell.
check-floorplan-bad:
	@if output=$$($(PYTHON) $(PROJECT_ROOT)/flow/check_floorplan.py --def $(PROJECT_ROOT)/tests/cases/floorplan_bad.def \
	  --config $(PROJECT_ROOT)/flow/config.mk --platform $(FLOW_HOME)/platforms/asap7); then \
	  echo "$$output"; echo "check-floorplan-bad: the faulty placement passed"; exit 1; fi; \
	echo "$$output"; \
	echo "$$output" | grep -q "^FAIL  spare groups .*lacks xor2" \
	  || { echo "check-floorplan-bad: the short spare group was not found"; exit 1; }; \
	echo "check-floorplan-bad: the faulty placement was rejected, as it must be"

# ----------------------------------------------------------------------------
# Scan chains of the final layout
# ----------------------------------------------------------------------------
# The chains are stitched again after the clock tree, so they are traced
# once more on the ECO stage's DEF, and the trace must reject the faulty
# placement's chains.
.PHONY: check-chains check-chains-bad
check-chains:
	$(PYTHON) $(PROJECT_ROOT)/flow/check_floorplan.py --def $(BUILD_DIR)/flow/eco/frg_slice.def --chains-only \
	  --config $(PROJECT_ROOT)/flow/config.mk --platform $(FLOW_HOME)/platforms/asap7

# A spare flop whose clock a fix has connected is excused no longer, so the
# one in spare_clocked.def, in no chain, must fail the trace on its own.
check-chains-bad:
	@if $(PYTHON) $(PROJECT_ROOT)/flow/check_floorplan.py --def $(PROJECT_ROOT)/tests/cases/floorplan_bad.def \
	  --chains-only --config $(PROJECT_ROOT)/flow/config.mk --platform $(FLOW_HOME)/platforms/asap7; then \
	  echo "check-chains-bad: the faulty chains passed"; exit 1; \
	else echo "check-chains-bad: the faulty chains were rejected, as it must be"; fi
	@if output=$$($(PYTHON) $(PROJECT_ROOT)/flow/check_floorplan.py --def $(PROJECT_ROOT)/tests/cases/spare_clocked.def \
	  --chains-only --config $(PROJECT_ROOT)/flow/config.mk --platform $(FLOW_HOME)/platforms/asap7); then \
	  echo "$$output"; echo "check-chains-bad: the clocked spare flop passed"; exit 1; fi; \
	echo "$$output"; \
	echo "$$output" | grep -q "^FAIL  scan chains .*spare flops with a clock (spare_state_0_flop1)" \
	  || { echo "check-chains-bad: the check failed for another reason"; exit 1; }; \
	echo "check-chains-bad: the clocked spare flop was rejected, as it must be"

# ----------------------------------------------------------------------------
# Unit sizes, flavours and congestion of the first placement
# ----------------------------------------------------------------------------
place-report: $(PLACED_DB)
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) FLOW_HOME=$(FLOW_HOME) \
	  $(call layout_session,$(PROJECT_ROOT)/flow/report_place.tcl,$(REPORTS)/3_3_place_gp_report.log)
	@cat $(REPORTS)/3_3_place_gp_units.rpt $(REPORTS)/3_3_place_gp_slow.rpt | head -40

# ----------------------------------------------------------------------------
# Area by unit and kind, and each unit's slack at placement
# ----------------------------------------------------------------------------
# It only reads the build folder, so BUILD_DIR may name a run kept elsewhere,
# and it prints its tables.
area-by-kind:
	@LAYOUT_TOOL=$(LAYOUT_TOOL) $(PYTHON) $(PROJECT_ROOT)/flow/area_by_kind.py $(BUILD_DIR)

include $(PROJECT_ROOT)/flow/backend.mk
