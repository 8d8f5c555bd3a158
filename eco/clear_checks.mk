# ============================================================================
# clear_checks.mk
# Own checks of the tile clear fix's layout
# ============================================================================

# The release's checks run again on the fixed layout with their folders
# pointed at the fix, so that release 3.1's own results stay as they are.
# They read what the fix stage has left and never start it.
CLEAR_CHECKS_REPORTS ?= $(CLEAR_REPORTS)
CLEAR_CHECKS_WORK    ?= $(CLEAR_BUILD)/checks

CLEAR_DB       = $(CLEAR_RESULTS)/6_final.odb
CLEAR_DEF      = $(CLEAR_DIR)/frg_slice.def
CLEAR_NETLIST  = $(CLEAR_DIR)/frg_slice.v
CLEAR_CHAINS   = $(CLEAR_DIR)/scan_chains.txt
CLEAR_USED     = $(CLEAR_DIR)/spares_used.txt

# The request register is the one flop of the fix's list, and holds the
# patched RTL's clear_request_q
CLEAR_REQUEST_FLOP     = $(shell awk '$$2 ~ /^SDFH/ {print $$1}' $(CLEAR_USED) 2>/dev/null)
CLEAR_REQUEST_REGISTER = u_facet_table.clear_request_q

CLEAR_CHECKS_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile
CLEAR_CHECKS_KEEP = $(addprefix -o ,$(FINAL_FILES))
CLEAR_CHAIN_CHECK = $(PYTHON) $(PROJECT_ROOT)/flow/check_floorplan.py --chains-only \
  --config $(PROJECT_ROOT)/flow/config.mk --platform $(FLOW_HOME)/platforms/asap7

# $(call clear_need,target,files) fails when the fix stage has not left a file
clear_need = @for file in $(2); do \
  test -f $$file || { echo "$(1): $$file is missing (make clear)"; exit 1; }; done

.PHONY: clear-spare-report clear-spare-report-bad clear-scan-flush clear-scan-flush-bad clear-check-chains \
  clear-check-chains-bad clear-clock-check clear-equivalence clear-equivalence-bad

# ----------------------------------------------------------------------------
# Spare report with the fix's list of used spares
# ----------------------------------------------------------------------------
clear-spare-report:
	$(call clear_need,$@,$(CLEAR_DB) $(CLEAR_USED))
	$(CLEAR_CHECKS_MAKE) spare-report SPARE_LAYOUT=$(CLEAR_RESULTS) SPARE_REPORTS=$(CLEAR_CHECKS_REPORTS) \
	  SPARE_USED=$(CLEAR_USED)

# Faulty lists: one leaves out a used gate and names an unused gate and tie
# cell of its group, and on a copy where the group's TIEHI drives a listed
# gate, one leaves out the tie cell. Each must fail on the faults written
# beside it, and the copy must pass once the tie cell is listed too.
CLEAR_SPARE_BAD = $(CLEAR_CHECKS_WORK)/spare_used_bad

define clear_spare_rejects
	@if $(CLEAR_CHECKS_MAKE) spare-report SPARE_LAYOUT=$(2) SPARE_REPORTS=$(CLEAR_SPARE_BAD)/$(1) \
	  SPARE_USED=$(CLEAR_SPARE_BAD)/$(1).txt > $(CLEAR_SPARE_BAD)/$(1).out 2>&1; then \
	  cat $(CLEAR_SPARE_BAD)/$(1).out; echo "clear-spare-report-bad: the $(1) list passed"; exit 1; fi
	@grep "^FAIL  spare" $(CLEAR_SPARE_BAD)/$(1).out
	@test -s $(CLEAR_SPARE_BAD)/$(1).faults
	@while IFS= read -r fault; do \
	  grep -qF "FAIL  $$fault" $(CLEAR_SPARE_BAD)/$(1).out || \
	    { echo "clear-spare-report-bad: not reported: $$fault"; exit 1; }; \
	done < $(CLEAR_SPARE_BAD)/$(1).faults
	@echo "clear-spare-report-bad: $(1) list, $$(wc -l < $(CLEAR_SPARE_BAD)/$(1).faults) faults rejected, as they must be"
endef

clear-spare-report-bad:
	$(call clear_need,$@,$(CLEAR_DB) $(CLEAR_USED))
	@rm -rf $(CLEAR_SPARE_BAD)
	@mkdir -p $(CLEAR_SPARE_BAD)
	@SPARE_USED_SOURCE=$(CLEAR_DB) SPARE_USED=$(CLEAR_USED) SPARE_USED_DIR=$(CLEAR_SPARE_BAD) \
	  $(call layout_session,$(PROJECT_ROOT)/tests/cases/spare_used_bad.tcl,$(CLEAR_SPARE_BAD)/spare_used_bad.log)
	@grep "^Faulty" $(CLEAR_SPARE_BAD)/spare_used_bad.log
	$(call clear_spare_rejects,omitted,$(CLEAR_RESULTS))
	$(call clear_spare_rejects,tie,$(CLEAR_SPARE_BAD))
	@$(CLEAR_CHECKS_MAKE) spare-report SPARE_LAYOUT=$(CLEAR_SPARE_BAD) SPARE_REPORTS=$(CLEAR_SPARE_BAD)/tie_listed \
	  SPARE_USED=$(CLEAR_SPARE_BAD)/tie_listed.txt > $(CLEAR_SPARE_BAD)/tie_listed.out 2>&1 || \
	  { grep "^FAIL" $(CLEAR_SPARE_BAD)/tie_listed.out; \
	    echo "clear-spare-report-bad: the tie cell listed with the gate that it drives was not accepted"; exit 1; }
	@grep "^PASS  spare" $(CLEAR_SPARE_BAD)/tie_listed.out
	@echo "clear-spare-report-bad: the tie cell listed with the gate that it drives was accepted"

# ----------------------------------------------------------------------------
# Scan flush and chain trace of the fixed netlist
# ----------------------------------------------------------------------------
# The request flop is clocked and in the chain file written again by the
# fix, so it is a chain member like any other flop.
CLEAR_SCAN = $(CLEAR_CHECKS_MAKE) CHECK_STAGE=eco CHECK_NETLIST=$(CLEAR_NETLIST) CHECKS_DIR=$(CLEAR_CHECKS_WORK)

clear-scan-flush:
	$(call clear_need,$@,$(CLEAR_NETLIST) $(CLEAR_CHAINS))
	$(CLEAR_SCAN) scan-flush SCAN_CHAINS=$(CLEAR_CHAINS)

# A spare flop that the fix left tied, moved onto clk, must fail as in no
# chain, and so must the request flop against release 3.1's chain file.
CLEAR_SCAN_RELEASE = $(CLEAR_CHECKS_WORK)/scan_flush_release

clear-scan-flush-bad:
	$(call clear_need,$@,$(CLEAR_NETLIST) $(CLEAR_CHAINS) $(RESULTS)/scan_chains_tree.txt)
	$(CLEAR_SCAN) scan-flush-spare SCAN_CHAINS=$(CLEAR_CHAINS)
	@mkdir -p $(CLEAR_SCAN_RELEASE)
	@if $(CLEAR_SCAN) scan-flush SCAN_CHAINS=$(RESULTS)/scan_chains_tree.txt CHECKS_DIR=$(CLEAR_SCAN_RELEASE) \
	  > $(CLEAR_SCAN_RELEASE)/scan_flush.out 2>&1; then \
	  cat $(CLEAR_SCAN_RELEASE)/scan_flush.out; \
	  echo "clear-scan-flush-bad: the fixed netlist passed with release 3.1's chain file"; exit 1; fi
	@grep "^FAIL  scan flush" $(CLEAR_SCAN_RELEASE)/scan_flush.out
	@grep -q "spare flops with a clock: $(CLEAR_REQUEST_FLOP)" $(CLEAR_SCAN_RELEASE)/scan_flush.out \
	  || { echo "clear-scan-flush-bad: the check failed for another reason"; exit 1; }
	@echo "clear-scan-flush-bad: the fixed netlist was rejected with release 3.1's chain file, as it must be"

clear-check-chains:
	$(call clear_need,$@,$(CLEAR_DEF) $(CLEAR_CHAINS))
	$(CLEAR_CHAIN_CHECK) --def $(CLEAR_DEF) --chain-file $(CLEAR_CHAINS)

# Release 3.1's chain file lacks the request flop, so the trace of the fixed
# layout must part from it there.
clear-check-chains-bad:
	$(call clear_need,$@,$(CLEAR_DEF) $(RESULTS)/scan_chains_tree.txt)
	@if output=$$($(CLEAR_CHAIN_CHECK) --def $(CLEAR_DEF) --chain-file $(RESULTS)/scan_chains_tree.txt); then \
	  echo "$$output"; echo "clear-check-chains-bad: release 3.1's chain file passed"; exit 1; fi; \
	echo "$$output"; \
	echo "$$output" | grep -q "^FAIL  chain file .*: $(CLEAR_REQUEST_FLOP) traced" \
	  || { echo "clear-check-chains-bad: the check failed for another reason"; exit 1; }; \
	echo "clear-check-chains-bad: release 3.1's chain file was rejected on the fixed layout, as it must be"

# ----------------------------------------------------------------------------
# Clock insertion and skew with the request flop
# ----------------------------------------------------------------------------
clear-clock-check:
	$(call clear_need,$@,$(CLEAR_DB) $(CLEAR_RESULTS)/6_final.sdc $(CLEAR_RESULTS)/6_final.spef)
	$(CLEAR_CHECKS_MAKE) $(CLEAR_CHECKS_KEEP) clock-check FLOW_VARIANT=clear REPORTS=$(CLEAR_CHECKS_REPORTS)
	@grep -q "^$(CLEAR_REQUEST_FLOP)/CLK " $(CLEAR_CHECKS_REPORTS)/clock_check.rpt \
	  || { echo "clear-clock-check: $(CLEAR_REQUEST_FLOP) is not timed as a sink"; exit 1; }
