# ============================================================================
# tools.mk
# Synthesis and layout tool commands
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTHESIS_TOOL  := gatesyn
LAYOUT_TOOL     := $(shell command -v laypnr)
TOOL_VERSIONS   := $(shell gatesyn --version; laypnr --version)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,netlist,report folder,RTL files,SDC,threads,flavours,tile macro)
# The stages of synthesis go to stages/ beside the netlist, written anew.
synthesize = rm -rf $(dir $(1))stages && \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ASAP7_USE_VT="$(6)" SRAM_MACRO=$(7) \
  SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(2) RTL_FILES="$(3)" SYNTH_SDC=$(4) NUM_CORES=$(5) \
  SYNTH_STAGES=$(dir $(1))stages \
  $(SYNTHESIS_TOOL) $(PROJECT_ROOT)/tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stock flow runs on the layout tool, which reads the flow's scripts,
# hooks and variables as OpenROAD does. The tree stage's repair and the ECO
# stage's last hold repair pad only the ends that miss their margins, by
# the tool's own option.
LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(LAYOUT_TOOL) ECO_HOLD_REPAIR_ARGS=-hold_missed_only \
  TREE_HOLD_REPAIR_ARGS=-hold_missed_only

# $(call layout_session,script,log) runs one script in a session of its own.
layout_session = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Presence of the tools
# ----------------------------------------------------------------------------
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: gatesyn laypnr poppy eqcheck"
