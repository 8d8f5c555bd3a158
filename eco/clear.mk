# ============================================================================
# clear.mk
# Tile clear fix in the metal layers of release 3.1
# ============================================================================

CLEAR_BUILD    = $(BUILD_DIR)/clear
CLEAR_RESULTS  = $(FLOW_WORK)/results/asap7/frg_slice/clear
CLEAR_REPORTS  = $(FLOW_WORK)/reports/asap7/frg_slice/clear
CLEAR_DIR      = $(FLOW_WORK)/clear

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

.PHONY: clear clear-report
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
	  CLEAR_TIMING_REPORT=$(CLEAR_REPORTS)/clear_timing.rpt
	cp $(CLEAR_RESULTS)/6_final.def $(CLEAR_DIR)/frg_slice.def
	cp $(CLEAR_RESULTS)/6_final.gds $(CLEAR_DIR)/frg_slice.gds
	cp $(CLEAR_RESULTS)/6_final.v   $(CLEAR_DIR)/frg_slice.v
	cp $(CLEAR_RESULTS)/scan_chains_tree.txt $(CLEAR_DIR)/scan_chains.txt
	cp $(CLEAR_RESULTS)/clear_spares.txt $(CLEAR_DIR)/spares_used.txt

clear-report:
	@cat $(CLEAR_REPORTS)/clear_connect.rpt $(CLEAR_REPORTS)/clear_cut.rpt $(CLEAR_REPORTS)/clear_route.rpt \
	  $(CLEAR_REPORTS)/clear_splice.rpt $(CLEAR_REPORTS)/clear_layers.rpt $(CLEAR_REPORTS)/clear_timing.rpt
