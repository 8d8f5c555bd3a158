# ============================================================================
# backend.mk
# Clock tree, routing, ECO and hand-off targets of frg_slice
# ============================================================================

CTS_DB      = $(RESULTS)/4_cts.odb
GRT_DB      = $(RESULTS)/5_1_grt.odb
ROUTED_DB   = $(RESULTS)/5_route.odb
FINAL_DIR   = $(FLOW_WORK)/final
FINAL_FILES = $(FINAL_DIR)/frg_slice.def $(FINAL_DIR)/frg_slice.gds $(FINAL_DIR)/frg_slice.v

ECO_RESULTS = $(FLOW_WORK)/results/asap7/frg_slice/eco
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/frg_slice/eco
ECO_DIR     = $(FLOW_WORK)/eco
ECO_FILES   = $(ECO_DIR)/frg_slice.def $(ECO_DIR)/frg_slice.gds $(ECO_DIR)/frg_slice.v

# A session of the layout tool with the flow's variables, libraries and
# corners: $(call flow_session,script,log name,extra variables)
flow_session = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/$(1) RUN_LOG_NAME_STEM=$(2) $(3)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage stands for the one before it by that stage's stamp, so a change
# reruns the stage that it touches and those after it.
CTS_INPUTS   = $(FLOW_WORK)/place.sha256 $(PROJECT_ROOT)/flow/clock_trunk.tcl \
  $(PROJECT_ROOT)/flow/clock_trunk_path.tcl $(PROJECT_ROOT)/flow/spare_places.tcl \
  $(PROJECT_ROOT)/flow/clock_tree.tcl $(PROJECT_ROOT)/flow/scan_restitch.tcl $(PROJECT_ROOT)/flow/config.mk \
  $(PROJECT_ROOT)/tools/tree_options.tcl
GRT_INPUTS   = $(FLOW_WORK)/cts.sha256 $(PROJECT_ROOT)/flow/check_global_route.tcl \
  $(PROJECT_ROOT)/flow/global_route_repair.tcl
ROUTE_INPUTS = $(FLOW_WORK)/grt.sha256 $(PROJECT_ROOT)/flow/check_route.tcl
FINAL_INPUTS = $(FLOW_WORK)/route.sha256

$(FLOW_WORK)/cts.sha256: $(PLACED_DB) stamps-force
	$(call stamp,$@,$(CTS_INPUTS),)

$(FLOW_WORK)/grt.sha256: $(CTS_DB) stamps-force
	$(call stamp,$@,$(GRT_INPUTS),)

$(FLOW_WORK)/route.sha256: $(GRT_DB) stamps-force
	$(call stamp,$@,$(ROUTE_INPUTS),)

$(FLOW_WORK)/final.sha256: $(ROUTED_DB) stamps-force
	$(call stamp,$@,$(FINAL_INPUTS),)

.PHONY: cts grt route final clock-check clock-check-tight eco state-file-report

# ----------------------------------------------------------------------------
# Clock tree: legal placement, trunk, tree and repair
# ----------------------------------------------------------------------------
cts: $(CTS_DB)

$(CTS_DB): $(FLOW_WORK)/cts.sha256
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	@grep -h "^Clock t" $(FLOW_WORK)/logs/asap7/frg_slice/base/4_1_cts.log

# ----------------------------------------------------------------------------
# Global route with repair, judged before the detailed route starts
# ----------------------------------------------------------------------------
grt: $(GRT_DB)

$(GRT_DB): $(FLOW_WORK)/grt.sha256
	$(ORFS) do-5_1_grt
	@grep -h "^Global route:" $(FLOW_WORK)/logs/asap7/frg_slice/base/5_1_grt.log

# Usage over the tile channels, by layer, from the global route
.PHONY: channel-congestion
channel-congestion: $(GRT_DB)
	@rm -f $(REPORTS)/channel_congestion.rpt
	CONGESTION_DB=$(GRT_DB) CONGESTION_REPORT=$(REPORTS)/channel_congestion.rpt \
	  $(call layout_session,$(PROJECT_ROOT)/flow/channel_congestion.tcl,$(REPORTS)/channel_congestion.log)
	@cat $(REPORTS)/channel_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route, antenna repair and fill cells
# ----------------------------------------------------------------------------
route: $(ROUTED_DB)

$(ROUTED_DB): $(FLOW_WORK)/route.sha256
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -h "^Detailed route:" $(FLOW_WORK)/logs/asap7/frg_slice/base/5_2_route.log

# ----------------------------------------------------------------------------
# Final database, DEF, netlist, parasitics and GDS for sign-off
# ----------------------------------------------------------------------------
final: $(FINAL_FILES)

$(FINAL_FILES) &: $(FLOW_WORK)/final.sha256
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/frg_slice.def
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/frg_slice.gds
	cp $(RESULTS)/6_final.v   $(FINAL_DIR)/frg_slice.v

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# The ECO writes its database as the fill stage of a variant of its own, and
# the flow's final report and GDS stream run on that variant. Its constraints
# are kept under the final stage's name too, for the checks that load it.
eco: $(FINAL_FILES)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_DIR)
	$(call flow_session,eco.tcl,eco,ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS))
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/frg_slice.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/frg_slice.gds
	cp $(ECO_RESULTS)/6_final.v   $(ECO_DIR)/frg_slice.v
	@cat $(ECO_REPORTS)/eco.rpt
	@grep -q "^Result: pass" $(ECO_REPORTS)/eco.rpt

# ----------------------------------------------------------------------------
# Clock insertion delay and skew at every sink, SS and FF
# ----------------------------------------------------------------------------
# The checks read the ECO stage's database and parasitics, which are handed
# off.
clock-check: $(ECO_FILES)
	$(call flow_session,clock_check.tcl,clock_check,FLOW_VARIANT=eco CLOCK_CHECK_REPORT=$(ECO_REPORTS)/clock_check.rpt)
	@cat $(ECO_REPORTS)/clock_check.rpt

# The check must fail, and on the limits, when they are tighter than the
# tree meets.
clock-check-tight: $(ECO_FILES)
	@rm -f $(ECO_REPORTS)/clock_check_tight.rpt
	@if $(call flow_session,clock_check.tcl,clock_check_tight,FLOW_VARIANT=eco \
	  CLOCK_CHECK_REPORT=$(ECO_REPORTS)/clock_check_tight.rpt CLOCK_INSERTION_LIMIT=150 CLOCK_SKEW_LIMIT=10) > /dev/null; then \
	  echo "clock-check-tight: the tree passed limits of 150 ps and 10 ps"; exit 1; fi
	@cat $(ECO_REPORTS)/clock_check_tight.rpt
	@grep -q " FAIL$$" $(ECO_REPORTS)/clock_check_tight.rpt || { echo "clock-check-tight: the check failed for another reason"; exit 1; }
	@echo "clock-check-tight: the tree was rejected at limits of 150 ps and 10 ps, as it must be"

# ----------------------------------------------------------------------------
# State-file port slack at SS and FF
# ----------------------------------------------------------------------------
state-file-report: $(ECO_FILES)
	$(call flow_session,state_file_ports.tcl,state_file_ports,FLOW_VARIANT=eco STATE_FILE_REPORT=$(ECO_REPORTS)/state_file_ports.rpt)
	@cat $(ECO_REPORTS)/state_file_ports.rpt

# ----------------------------------------------------------------------------
# Hold buffers of the ECO stage by class, unit and stage
# ----------------------------------------------------------------------------
.PHONY: hold-report
# The final layout may hold at most this many hold buffers.
HOLD_BUFFER_LIMIT ?= 1000

hold-report:
	test -f $(ECO_RESULTS)/6_final.odb
	@rm -f $(REPORTS)/hold_buffers.rpt
	@$(call flow_session,hold_buffers.tcl,hold_buffers,HOLD_LAYOUT=$(ECO_RESULTS) HOLD_REPORT=$(REPORTS)/hold_buffers.rpt \
	  HOLD_TREE_DEF=$(RESULTS)/4_cts.def HOLD_ROUTED_NETLIST=$(RESULTS)/6_final.v) > /dev/null
	@cat $(REPORTS)/hold_buffers.rpt
	@total=$$(awk '$$1 == "Total" && NF == 5 {print $$5}' $(REPORTS)/hold_buffers.rpt); \
	if [ -z "$$total" ]; then echo "FAIL  hold buffers: no total in the report"; exit 1; fi; \
	if [ "$$total" -gt $(HOLD_BUFFER_LIMIT) ]; then \
	  echo "FAIL  hold buffers: $$total, over the limit of $(HOLD_BUFFER_LIMIT)"; exit 1; fi; \
	echo "PASS  hold buffers: $$total, within the limit of $(HOLD_BUFFER_LIMIT)"

include $(PROJECT_ROOT)/flow/views.mk

# ----------------------------------------------------------------------------
# Hold slack from the tree to the routed wires
# ----------------------------------------------------------------------------
# Each endpoint's hold slack as the tree stage's repair saw it, on placement
# wires, against its slack on the final stage's extracted wires, which sets
# the tree stage's hold margin.
hold-change: $(FINAL_FILES)
	@mkdir -p $(REPORTS)
	$(call flow_session,hold_change.tcl,hold_change_tree,HOLD_CHANGE_STAGE=4_cts HOLD_CHANGE_FILE=$(REPORTS)/hold_tree.tsv)
	$(call flow_session,hold_change.tcl,hold_change_final,HOLD_CHANGE_STAGE=6_final HOLD_CHANGE_FILE=$(REPORTS)/hold_final.tsv)
	$(PYTHON) $(PROJECT_ROOT)/flow/hold_change.py $(REPORTS)/hold_tree.tsv $(REPORTS)/hold_final.tsv

# ----------------------------------------------------------------------------
# Setup repair buffers by source and load units
# ----------------------------------------------------------------------------
repair-report:
	test -f $(ECO_RESULTS)/6_final.odb
	$(call flow_session,repair_buffers.tcl,repair_buffers,REPAIR_LAYOUT=$(ECO_RESULTS) \
	  REPAIR_REPORT=$(REPORTS)/repair_buffers.rpt)
	@cat $(REPORTS)/repair_buffers.rpt

# ----------------------------------------------------------------------------
# Spare groups of the ECO stage: cells, places, ties and distance
# ----------------------------------------------------------------------------
# The plan and the places are those that the placement hooks wrote into the
# base results.
SPARE_LAYOUT  ?= $(ECO_RESULTS)
SPARE_REPORTS ?= $(ECO_REPORTS)
SPARE_BAD_DIR ?= $(FLOW_WORK)/spare_bad

# A fix names the spares it used, and the tie cells that drive their inputs,
# in SPARE_USED. Those may leave their ties and drive loads, and each of them
# must be in use.
SPARE_USED    ?=

.PHONY: spare-report spare-report-bad
spare-report:
	test -f $(SPARE_LAYOUT)/6_final.odb
	$(if $(SPARE_USED),test -f $(SPARE_USED))
	@mkdir -p $(SPARE_REPORTS)
	@rm -f $(SPARE_REPORTS)/spare_report.rpt
	@SPARE_LAYOUT=$(SPARE_LAYOUT) SPARE_REPORT=$(SPARE_REPORTS)/spare_report.rpt SPARE_USED=$(SPARE_USED) \
	  SPARE_PLAN=$(RESULTS)/3_3_spare_groups.txt SPARE_PLACES=$(RESULTS)/3_5_spare_places.txt \
	  $(call layout_session,$(PROJECT_ROOT)/flow/spare_report.tcl,$(SPARE_REPORTS)/spare_report.log)
	@cat $(SPARE_REPORTS)/spare_report.rpt
	@grep -q "^PASS  spare cells" $(SPARE_REPORTS)/spare_report.rpt

# A copy of the final database with faulty spares must fail, and on each
# fault that the copy's script lists.
spare-report-bad:
	test -f $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(SPARE_BAD_DIR)
	@rm -f $(SPARE_BAD_DIR)/6_final.odb $(SPARE_BAD_DIR)/faults.txt $(SPARE_BAD_DIR)/spare_report.*
	@SPARE_BAD_SOURCE=$(ECO_RESULTS)/6_final.odb SPARE_BAD_DIR=$(SPARE_BAD_DIR) \
	  $(call layout_session,$(PROJECT_ROOT)/tests/cases/spare_bad.tcl,$(SPARE_BAD_DIR)/spare_bad.log)
	@if $(MAKE) --no-print-directory spare-report SPARE_LAYOUT=$(SPARE_BAD_DIR) SPARE_REPORTS=$(SPARE_BAD_DIR) \
	  > $(SPARE_BAD_DIR)/spare_report.txt 2>&1; then \
	  cat $(SPARE_BAD_DIR)/spare_report.txt; echo "spare-report-bad: the faulty spares passed"; exit 1; fi
	@grep "^FAIL  spare" $(SPARE_BAD_DIR)/spare_report.txt
	@test -s $(SPARE_BAD_DIR)/faults.txt
	@while read -r fault; do \
	  grep -qF "FAIL  $$fault" $(SPARE_BAD_DIR)/spare_report.txt || \
	    { echo "spare-report-bad: not reported: $$fault"; exit 1; }; \
	done < $(SPARE_BAD_DIR)/faults.txt
	@echo "spare-report-bad: $$(wc -l < $(SPARE_BAD_DIR)/faults.txt) faults rejected, as they must be"

# ----------------------------------------------------------------------------
# Delay of a spare in series, on a scratch copy of the final database
# ----------------------------------------------------------------------------
# The session routes its probes but writes no database. The routed stage's
# power recovery keeps the measured cost as its margin (ECO_RECOVER_MARGIN).
SPARE_DELAY_DIR = $(FLOW_WORK)/spare_delay

.PHONY: spare-delay
spare-delay:
	test -f $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(SPARE_DELAY_DIR) $(ECO_REPORTS)
	@rm -f $(ECO_REPORTS)/spare_delay.rpt
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/spare_delay.tcl RUN_LOG_NAME_STEM=spare_delay \
	  SPARE_DELAY_REPORT=$(ECO_REPORTS)/spare_delay.rpt SPARE_DELAY_SPEF=$(SPARE_DELAY_DIR)/probes.spef \
	  SPARE_DELAY_DISTANCE=20 SPARE_DELAY_PROBES=12 > $(SPARE_DELAY_DIR)/session.log 2>&1
	@test -s $(ECO_REPORTS)/spare_delay.rpt || { tail -20 $(SPARE_DELAY_DIR)/session.log; exit 1; }
	@cat $(ECO_REPORTS)/spare_delay.rpt

# ----------------------------------------------------------------------------
# Setup slack histogram of the final layout at SS
# ----------------------------------------------------------------------------
.PHONY: slack-histogram
slack-histogram:
	test -f $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(ECO_REPORTS)
	@rm -f $(ECO_REPORTS)/slack_histogram.rpt
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/slack_histogram.tcl RUN_LOG_NAME_STEM=slack_histogram \
	  SLACK_HISTOGRAM_REPORT=$(ECO_REPORTS)/slack_histogram.rpt > /dev/null 2>&1
	@test -s $(ECO_REPORTS)/slack_histogram.rpt
	@cat $(ECO_REPORTS)/slack_histogram.rpt

# The hold-buffer count must fail under a limit below it.
.PHONY: hold-report-tight
hold-report-tight:
	@if $(MAKE) --no-print-directory hold-report HOLD_BUFFER_LIMIT=100 > $(REPORTS)/hold_tight.txt 2>&1; then \
	  echo "hold-report-tight: 100 hold buffers at most passed"; exit 1; fi
	@grep "^FAIL  hold buffers" $(REPORTS)/hold_tight.txt
	@echo "hold-report-tight: rejected at a limit of 100, as it must be"
