# ============================================================================
# checks.mk
# Scan, SLVT and outline checks of frg_slice
# ============================================================================

CHECKS_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifndef PLACED_DB
include $(CHECKS_HOME)/../../flow/flow.mk
endif
include $(PROJECT_ROOT)/tools/scan_sim.mk

THREADS     ?= 4
CHECKS_DIR   = $(BUILD_DIR)/checks
CASES        = $(PROJECT_ROOT)/tests/cases
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/frg_slice/base

# The cell models come from the slow Liberty of each flavour in use.
CELL_GROUPS  = AO INVBUF OA SEQ SIMPLE
CELL_LIBERTY = $(foreach flavour,$(FLAVOURS),$(foreach group,$(CELL_GROUPS),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))

FLOORPLAN_LOGS = $(addprefix $(FLOW_LOGS)/,2_1_floorplan.log 2_2_floorplan_macro.log 2_3_floorplan_tapcell.log \
  2_4_floorplan_pdn.log)

# ----------------------------------------------------------------------------
# Stage under check: place, final or eco
# ----------------------------------------------------------------------------
# The checks read what the flow has left and never start it, so a stage that
# has not been built fails its checks. The chains are stitched again after the
# clock tree, so the routed stages have chains of their own.
CHECK_STAGE ?= place

ifeq ($(CHECK_STAGE),final)
CHECK_DEF     = $(FINAL_DIR)/frg_slice.def
CHECK_NETLIST = $(FINAL_DIR)/frg_slice.v
SCAN_CHAINS   = $(RESULTS)/scan_chains_tree.txt
write_check_netlist = test -f $(CHECK_NETLIST) || { echo "FAIL  scan flush: $(CHECK_NETLIST) is missing"; exit 1; }
else ifeq ($(CHECK_STAGE),eco)
CHECK_DEF     = $(ECO_DIR)/frg_slice.def
CHECK_NETLIST = $(ECO_DIR)/frg_slice.v
SCAN_CHAINS   = $(RESULTS)/scan_chains_tree.txt
write_check_netlist = test -f $(CHECK_NETLIST) || { echo "FAIL  scan flush: $(CHECK_NETLIST) is missing"; exit 1; }
else ifeq ($(CHECK_STAGE),place)
CHECK_DEF     = $(PLACED_DEF)
CHECK_NETLIST = $(CHECKS_DIR)/frg_slice_placed.v
SCAN_CHAINS   = $(RESULTS)/scan_chains.txt
write_check_netlist = test -f $(PLACED_DB) || { echo "FAIL  scan flush: $(PLACED_DB) is missing"; exit 1; }; \
  mkdir -p $(CHECKS_DIR); \
  NETLIST_DB=$(PLACED_DB) NETLIST_FILE=$(CHECK_NETLIST) \
  $(call layout_session,$(CHECKS_HOME)/write_netlist.tcl,$(CHECKS_DIR)/write_netlist.log)
else
$(error CHECK_STAGE must be place, final or eco, not $(CHECK_STAGE))
endif

# $(call expect_failure,name,command,pattern) passes only when the command
# fails and prints the pattern.
define expect_failure
	@if $(2) > $(CHECKS_DIR)/$(1).txt 2>&1; then \
	  cat $(CHECKS_DIR)/$(1).txt; echo "$(1): the check passed"; exit 1; fi
	@cat $(CHECKS_DIR)/$(1).txt
	@grep -q "$(3)" $(CHECKS_DIR)/$(1).txt || { echo "$(1): the check failed for another reason"; exit 1; }
	@echo "$(1): rejected, as it must be"
endef

.PHONY: checks checks-bad scan-flush scan-flush-broken scan-flush-spare slvt-share slvt-share-bad area-outline \
  area-outline-bad

checks: scan-flush slvt-share area-outline

checks-bad: scan-flush-broken scan-flush-spare slvt-share-bad area-outline-bad

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------
# $(call scan_shift,netlist,folder) records the scan outputs of a shift
# through every chain at once.
define scan_shift
	@mkdir -p $(2)
	@test -f $(SCAN_CHAINS) || { echo "FAIL  scan flush: $(SCAN_CHAINS) is missing"; exit 1; }
	@$(PYTHON) $(CHECKS_HOME)/cell_models.py --netlist $(1) --liberty $(CELL_LIBERTY) \
	  --skip $(SRAM_MACRO) --output $(2)/cells.v
	$(PYTHON) $(CHECKS_HOME)/scan_flush.py stimulus --chains $(SCAN_CHAINS) --output $(2)/stimulus.txt \
	  > $(2)/cycles.txt
	@rm -f $(2)/response.txt
	$(call simulate_scan_shift,$(SCAN_BENCH) $(2)/cells.v $(1),$(call scan_plusargs,$(2)),$(2)/simulation.log)
endef

SCAN_BENCH    = $(CHECKS_HOME)/scan_flush_tb.sv $(CHECKS_HOME)/$(SRAM_MACRO).v
scan_plusargs = +stimulus=$(1)/stimulus.txt +response=$(1)/response.txt +cycles=$$(cat $(1)/cycles.txt)

SCAN_CHECK = $(PYTHON) $(CHECKS_HOME)/scan_flush.py check --chains $(SCAN_CHAINS)

scan-flush:
	@$(write_check_netlist)
	$(call scan_shift,$(CHECK_NETLIST),$(CHECKS_DIR)/scan_flush)
	$(SCAN_CHECK) --netlist $(CHECK_NETLIST) --response $(CHECKS_DIR)/scan_flush/response.txt

# One chain is cut at the scan input of its middle flop, in a copy of the
# netlist, and that chain alone must fail.
SCAN_BROKEN_CHAIN ?= 7
SCAN_BROKEN_DIR    = $(CHECKS_DIR)/scan_flush_broken
SCAN_BROKEN_CHECK  = $(SCAN_CHECK) --netlist $(SCAN_BROKEN_DIR)/frg_slice.v --response $(SCAN_BROKEN_DIR)/response.txt

scan-flush-broken:
	@$(write_check_netlist)
	@mkdir -p $(SCAN_BROKEN_DIR)
	$(PYTHON) $(CHECKS_HOME)/scan_flush.py break --chains $(SCAN_CHAINS) --netlist $(CHECK_NETLIST) \
	  --chain $(SCAN_BROKEN_CHAIN) --output $(SCAN_BROKEN_DIR)/frg_slice.v
	$(call scan_shift,$(SCAN_BROKEN_DIR)/frg_slice.v,$(SCAN_BROKEN_DIR))
	$(call expect_failure,scan-flush-broken,$(SCAN_BROKEN_CHECK),chains failed ($(SCAN_BROKEN_CHAIN)))

# A spare flop whose clock pin is moved from its group's tie net to clk, in a
# copy of the netlist, is excused no longer and must fail as in no chain.
SCAN_SPARE_FLOP  = spare_state_0_flop0
SCAN_SPARE_DIR   = $(CHECKS_DIR)/scan_flush_spare
SCAN_SPARE_CHECK = $(SCAN_CHECK) --netlist $(SCAN_SPARE_DIR)/frg_slice.v --response $(SCAN_SPARE_DIR)/response.txt

scan-flush-spare:
	@$(write_check_netlist)
	@mkdir -p $(SCAN_SPARE_DIR)
	sed 's/\($(SCAN_SPARE_FLOP) (\.CLK(\)[^)]*)/\1clk)/' $(CHECK_NETLIST) > $(SCAN_SPARE_DIR)/frg_slice.v
	$(call scan_shift,$(SCAN_SPARE_DIR)/frg_slice.v,$(SCAN_SPARE_DIR))
	$(call expect_failure,scan-flush-spare,$(SCAN_SPARE_CHECK),spare flops with a clock: $(SCAN_SPARE_FLOP))

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
slvt-share:
	$(PYTHON) $(CHECKS_HOME)/slvt_share.py $(CHECK_DEF)

slvt-share-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,slvt-share-bad,$(PYTHON) $(CHECKS_HOME)/slvt_share.py $(CASES)/slvt_heavy.v,^FAIL  SLVT share: 44.4%)
	$(call expect_failure,slvt-share-missing,$(PYTHON) $(CHECKS_HOME)/slvt_share.py $(CASES)/missing.def,^FAIL  SLVT share)

# ----------------------------------------------------------------------------
# Area and outline
# ----------------------------------------------------------------------------
# The spares are made after the floorplan, so the start counts them from the
# layout. A core at 53.6% with the 64 planned groups must fail.
AREA_OUTLINE = $(PYTHON) $(CHECKS_HOME)/area_outline.py --platform $(PLATFORM_DIR)

area-outline:
	$(AREA_OUTLINE) --floorplan-logs $(FLOORPLAN_LOGS) --def $(CHECK_DEF)

area-outline-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,area-outline-bad,$(AREA_OUTLINE) --floorplan-logs $(CASES)/outline_bad.log \
	  --def $(CASES)/outline_bad.def,die, core, aspect, starting utilization off target)
	$(call expect_failure,area-outline-full,$(AREA_OUTLINE) --floorplan-logs $(CASES)/outline_full.log \
	  --def $(CASES)/outline_full.def,FAIL  area and outline: starting utilization off target)
	$(call expect_failure,area-outline-missing,$(AREA_OUTLINE) --floorplan-logs $(CASES)/outline_bad.log \
	  --def $(CASES)/missing.def,^FAIL  area and outline)
	$(PYTHON) $(CASES)/outline_spares.py $(CHECKS_DIR)/outline_spares.def
	$(call expect_failure,area-outline-spares,$(AREA_OUTLINE) --floorplan-logs $(CASES)/outline_spares.log \
	  --def $(CHECKS_DIR)/outline_spares.def,^Starting utilization   54.2%.*FAIL$$)

# ----------------------------------------------------------------------------
# Mutants of the facet enable logic against the bench runs
# ----------------------------------------------------------------------------
# The sign-off command draws its mutants over the whole design, so the facet
# enable logic gets nine of its own. The bad case, an edit that changes
# nothing, must survive.
.PHONY: enable-mutants enable-mutants-bad
ENABLE_MUTANTS = $(PYTHON) $(CHECKS_HOME)/enable_mutants.py --root $(PROJECT_ROOT) \
  --design $(PROJECT_ROOT)/design.json --threads $(THREADS)

enable-mutants:
	$(ENABLE_MUTANTS) --work $(CHECKS_DIR)/enable_mutants

enable-mutants-bad:
	@if $(ENABLE_MUTANTS) --work $(CHECKS_DIR)/enable_mutants_bad --null; then \
	  echo "enable-mutants-bad: an edit that changes nothing was reported caught"; exit 1; fi
	@echo "enable-mutants-bad: the edit that changes nothing survived and the check failed, as it must"

# ----------------------------------------------------------------------------
# Mutants of the tile clear against the bench's clear runs
# ----------------------------------------------------------------------------
# A mutant that the bench misses is run against the unit tests of the
# control and pause. The bad case, an edit of a comment alone, must survive
# and fail the check.
.PHONY: clear-mutants clear-mutants-bad
CLEAR_MUTANTS = $(PYTHON) $(CHECKS_HOME)/clear_mutants.py --source $(PROJECT_ROOT) \
  --design $(PROJECT_ROOT)/design.json --threads $(THREADS)

clear-mutants:
	$(CLEAR_MUTANTS) --work $(CHECKS_DIR)/clear_mutants --report $(CHECKS_DIR)/clear_mutants.txt

clear-mutants-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(CLEAR_MUTANTS) --null --work $(CHECKS_DIR)/clear_mutants_bad > $(CHECKS_DIR)/clear_mutants_bad.txt 2>&1; then \
	  cat $(CHECKS_DIR)/clear_mutants_bad.txt; echo "clear-mutants-bad: an edit that changes nothing was reported caught"; exit 1; fi
	@grep -q "^null  *SURVIVED" $(CHECKS_DIR)/clear_mutants_bad.txt || \
	  { cat $(CHECKS_DIR)/clear_mutants_bad.txt; echo "clear-mutants-bad: no survivor reported for the empty edit"; exit 1; }
	@echo "clear-mutants-bad: the edit that changes nothing survived and the check failed, as it must"
