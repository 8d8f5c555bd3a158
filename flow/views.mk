# ============================================================================
# views.mk
# Hand-off views of frg_slice and their checks
# ============================================================================

VIEWS_DIR    = $(BUILD_DIR)/views
VIEWS_WORK   = $(FLOW_WORK)/views_work
VIEWS_VARIANT ?= eco
ECO_LOGS     = $(FLOW_WORK)/logs/asap7/frg_slice/$(VIEWS_VARIANT)
VIEW_CORNERS = slow fast
VIEW_MODES   = func shift

# Liberty views by mode and corner. The functional ones keep the names of
# earlier releases (frg_slice_slow.lib), and the shift ones carry the mode
# (frg_slice_shift_slow.lib).
LIBERTY_VIEWS = $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
liberty_file  = frg_slice_$(patsubst func_%,%,$(1)).lib

# Run record that the manifest names, as in make views RUN=007
RUN ?= unrecorded

VIEW_FILES = $(addprefix $(VIEWS_DIR)/,frg_slice.gds frg_slice.lef frg_slice.v \
  $(foreach corner,$(VIEW_CORNERS),frg_slice_$(corner).spef) \
  $(foreach view,$(LIBERTY_VIEWS),$(call liberty_file,$(view))) \
  $(foreach mode,$(VIEW_MODES),frg_slice_$(mode).sdc) frg_slice_state_file.rpt frg_slice_spares.csv)

# A session on the ECO stage's database, its log under its variant:
# $(call eco_session,script,log name,extra variables)
eco_session = $(call flow_session,$(1),$(2),FLOW_VARIANT=$(VIEWS_VARIANT) $(3)) > /dev/null \
  || { tail -20 $(ECO_LOGS)/$(2).log; exit 1; }

.PHONY: views views-check views-check-bad check-lef check-lef-bad

# ----------------------------------------------------------------------------
# ECO stage's layout
# ----------------------------------------------------------------------------
# The views start from the ECO stage's files, which its own target builds when
# they are missing or older than the final stage's.
$(ECO_FILES) &: $(FINAL_FILES)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/frg_slice.gds $(VIEWS_DIR)/frg_slice.v: $(VIEWS_DIR)/%: $(ECO_DIR)/%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# LEF abstract and parasitics
# ----------------------------------------------------------------------------
# The router's abstract closes M9 over the supply pins as well, which the
# chip could then not reach, so the pins are opened in the copy handed off.
$(VIEWS_DIR)/frg_slice.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/frg_slice_$(corner).spef) &: \
  $(ECO_FILES) $(PROJECT_ROOT)/flow/views.tcl $(PROJECT_ROOT)/flow/lef_open_supply.py
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(call eco_session,views.tcl,views,VIEWS_DIR=$(VIEWS_DIR) VIEWS_ABSTRACT=$(VIEWS_WORK)/frg_slice_closed.lef \
	  CORNERS='$(VIEW_CORNERS)')
	$(PYTHON) $(PROJECT_ROOT)/flow/lef_open_supply.py $(VIEWS_WORK)/frg_slice_closed.lef $(VIEWS_DIR)/frg_slice.lef

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/frg_slice_%.sdc: $(PROJECT_ROOT)/constraints/%.sdc $(VIEWS_DIR)/frg_slice_slow.spef \
  $(PROJECT_ROOT)/flow/views_mode.tcl
	$(call eco_session,views_mode.tcl,views_$*,VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$*)

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------
# Each view is written in a session that loads its own corner alone, from its
# mode's constraints without the driving cells, which would otherwise be
# counted into every arc from the clock. With both corners loaded, the fast
# view would take the slow clock-to-output times.
$(VIEWS_WORK)/frg_slice_%_liberty.sdc: $(VIEWS_DIR)/frg_slice_%.sdc
	@mkdir -p $(VIEWS_WORK)
	grep -v "^set_driving_cell" $< > $@

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/frg_slice_$(corner).lib): $(VIEWS_DIR)/frg_slice_%.lib: \
  $(VIEWS_WORK)/frg_slice_func_liberty.sdc $(VIEWS_DIR)/frg_slice_%.spef $(PROJECT_ROOT)/flow/views_liberty.tcl
	$(call eco_session,views_liberty.tcl,views_$*,VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$< VIEWS_LIBERTY=$@ CORNERS=$*)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/frg_slice_shift_$(corner).lib): $(VIEWS_DIR)/frg_slice_shift_%.lib: \
  $(VIEWS_WORK)/frg_slice_shift_liberty.sdc $(VIEWS_DIR)/frg_slice_%.spef $(PROJECT_ROOT)/flow/views_liberty.tcl
	$(call eco_session,views_liberty.tcl,views_shift_$*,VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$< VIEWS_LIBERTY=$@ CORNERS=$*)

# ----------------------------------------------------------------------------
# State-file region and port report
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/frg_slice_state_file.rpt: $(ECO_FILES) $(PROJECT_ROOT)/flow/views_region.tcl \
  $(PROJECT_ROOT)/flow/state_file_ports.tcl
	@mkdir -p $(VIEWS_WORK)
	$(call eco_session,views_region.tcl,views_region,STATE_FILE_REGION=$(VIEWS_WORK)/state_file_region.rpt)
	$(call eco_session,state_file_ports.tcl,views_state_file_ports,STATE_FILE_REPORT=$(VIEWS_WORK)/state_file_ports.rpt)
	cat $(VIEWS_WORK)/state_file_region.rpt $(VIEWS_WORK)/state_file_ports.rpt > $@

# ----------------------------------------------------------------------------
# Spare cells for metal-only fixes
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/frg_slice_spares.csv: $(ECO_FILES) $(PROJECT_ROOT)/flow/views_spares.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call eco_session,views_spares.tcl,views_spares,VIEWS_SPARES=$@ $(VIEWS_SPARES_ARGS))

# ----------------------------------------------------------------------------
# Views and manifest
# ----------------------------------------------------------------------------
# The manifest is written anew on every call, with the commit of the work
# tree (marked dirty when it holds changes) and the run given.
views: $(VIEW_FILES)
	@commit=$$(git -C $(PROJECT_ROOT) rev-parse HEAD); \
	if [ -n "$$(git -C $(PROJECT_ROOT) status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	{ echo "file,bytes,sha256,commit,run"; \
	  for file in $(notdir $(VIEW_FILES)); do \
	    echo "$$file,$$(stat -c %s $(VIEWS_DIR)/$$file),$$(sha256sum < $(VIEWS_DIR)/$$file | cut -c1-64),$$commit,$(RUN)"; \
	  done; } > $(VIEWS_DIR)/manifest.csv
	@column -t -s , $(VIEWS_DIR)/manifest.csv

# ----------------------------------------------------------------------------
# LEF abstract against the floorplan
# ----------------------------------------------------------------------------
check-lef: $(VIEWS_DIR)/frg_slice.lef
	$(PYTHON) $(PROJECT_ROOT)/flow/check_floorplan.py --lef $< --config $(PROJECT_ROOT)/flow/config.mk

# The check must reject an abstract of the wrong size, with pins on the wrong
# edges and layers and with gaps in its obstructions, and one whose M9
# obstruction covers a supply pin. $(call reject_lef,case,results,reason)
# passes when the check fails the case on exactly the results given, in the
# check's order, and the reason matches its output.
LEF_BAD_FAULTS     = die size|pin sides|pin layers|obstructions
LEF_BAD_REASON     = ^FAIL  obstructions +M3 [0-9.]+% closed; M8 [0-9.]+% closed; M9 open over .* outside
LEF_COVERED_REASON = ^FAIL  obstructions +M9 rect .* covers VDD at

reject_lef = \
	$(PYTHON) $(PROJECT_ROOT)/flow/check_floorplan.py --lef $(PROJECT_ROOT)/tests/cases/$(1).lef \
	  --config $(PROJECT_ROOT)/flow/config.mk > $(VIEWS_WORK)/check_$(1).txt 2>&1 \
	  && { cat $(VIEWS_WORK)/check_$(1).txt; echo "check-lef-bad: $(1).lef passed"; exit 1; }; \
	cat $(VIEWS_WORK)/check_$(1).txt; \
	failed=$$(sed -n 's/^FAIL  \(.\{20\}\).*/\1/p' $(VIEWS_WORK)/check_$(1).txt | sed 's/ *$$//' | paste -sd '|'); \
	test "$$failed" = "$(2)" && grep -q -E "$(3)" $(VIEWS_WORK)/check_$(1).txt \
	  || { echo "check-lef-bad: $(1).lef failed for another reason"; exit 1; }

check-lef-bad:
	@mkdir -p $(VIEWS_WORK)
	@$(call reject_lef,lef_bad,$(LEF_BAD_FAULTS),$(LEF_BAD_REASON))
	@$(call reject_lef,lef_supply_covered,obstructions,$(LEF_COVERED_REASON))
	@echo "check-lef-bad: both faulty abstracts were rejected, as they must be"

# ----------------------------------------------------------------------------
# Liberty views against the block's own timing
# ----------------------------------------------------------------------------
# The block's port figures are taken once a mode and corner from the ECO
# stage's database and parasitics, as in block_ports_shift_fast.txt, then each
# view is timed in a one-instance wrapper.
$(VIEWS_WORK)/block_ports_%.txt: $(ECO_FILES) $(foreach mode,$(VIEW_MODES),$(PROJECT_ROOT)/constraints/$(mode).sdc) \
  $(PROJECT_ROOT)/flow/views_block.tcl $(PROJECT_ROOT)/flow/views_ports.tcl
	@mkdir -p $(VIEWS_WORK)
	$(call eco_session,views_block.tcl,views_block_$*,VIEWS_MODE=$(firstword $(subst _, ,$*)) \
	  CORNERS=$(lastword $(subst _, ,$*)) VIEWS_PORTS=$@)

# $(call view_check,log name,mode,corner,Liberty view,report) times one view
# in one mode at one corner.
view_check = $(call flow_session,views_check.tcl,$(1),FLOW_VARIANT=$(VIEWS_VARIANT) VIEWS_MODE=$(2) CORNERS=$(3) \
  VIEWS_LIBERTY=$(4) VIEWS_DIR=$(VIEWS_DIR) VIEWS_BLOCK_PORTS=$(VIEWS_WORK)/block_ports_$(2)_$(3).txt \
  VIEWS_CHECK_REPORT=$(5)) > /dev/null 2>&1

views-check: check-lef $(VIEW_FILES) $(foreach view,$(LIBERTY_VIEWS),$(VIEWS_WORK)/block_ports_$(view).txt)
	@failed=0; \
	for view in $(LIBERTY_VIEWS); do \
	  report=$(VIEWS_WORK)/views_check_$$view.rpt; \
	  rm -f $$report; \
	  $(call view_check,views_check_$$view,$${view%%_*},$${view#*_},$(VIEWS_DIR)/frg_slice_$${view#func_}.lib,$$report) \
	    || failed=1; \
	  if [ -f $$report ]; then cat $$report; else tail -20 $(ECO_LOGS)/views_check_$$view.log; failed=1; fi; \
	done; \
	exit $$failed

# The check must fail on differences beyond its tolerance when a slow view is
# timed as the fast one, in each mode. $(call reject_view,case,mode,Liberty
# view,what is rejected)
reject_view = \
	rm -f $(VIEWS_WORK)/$(1).rpt; \
	if $(call view_check,$(1),$(2),fast,$(VIEWS_DIR)/$(3),$(VIEWS_WORK)/$(1).rpt); then \
	  cat $(VIEWS_WORK)/$(1).rpt; echo "views-check-bad: $(4) passed"; exit 1; fi; \
	cat $(VIEWS_WORK)/$(1).rpt 2> /dev/null || tail -20 $(ECO_LOGS)/$(1).log; \
	grep -q "^VIEWS CHECK FAIL: .* beyond the tolerance" $(VIEWS_WORK)/$(1).rpt \
	  || { echo "views-check-bad: $(4) failed for another reason"; exit 1; }; \
	echo "views-check-bad: $(4) was rejected, as it must be"

views-check-bad: $(VIEWS_DIR)/frg_slice_slow.lib $(VIEWS_DIR)/frg_slice_shift_slow.lib $(VIEWS_DIR)/frg_slice.lef \
  $(VIEWS_DIR)/frg_slice.v $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/frg_slice_$(mode).sdc \
  $(VIEWS_WORK)/block_ports_$(mode)_fast.txt)
	@$(call reject_view,views_check_bad,func,frg_slice_slow.lib,the slow view timed as the fast one)
	@$(call reject_view,views_check_bad_shift,shift,frg_slice_shift_slow.lib,the shift slow view timed as the fast one)

# ----------------------------------------------------------------------------
# LEF abstract against release 2.2's
# ----------------------------------------------------------------------------
# The slice is a drop-in for release 2.2, so its abstract must be that
# release's byte for byte. The checksum was written by scripts/lef_checksum.sh
# from release 2.2's commit, and the check must reject another abstract.
LEF_RELEASE = $(PROJECT_ROOT)/flow/lef_release_2.2.sha256

.PHONY: lef-same lef-same-bad
lef-same: $(VIEWS_DIR)/frg_slice.lef
	@cd $(VIEWS_DIR) && sha256sum -c $(LEF_RELEASE) > /dev/null 2>&1 \
	  && echo "PASS  LEF: equal to release 2.2's" \
	  || { echo "FAIL  LEF: frg_slice.lef differs from release 2.2's"; exit 1; }

lef-same-bad:
	@mkdir -p $(VIEWS_WORK)/lef_bad
	@cp $(PROJECT_ROOT)/tests/cases/lef_bad.lef $(VIEWS_WORK)/lef_bad/frg_slice.lef
	@if cd $(VIEWS_WORK)/lef_bad && sha256sum -c $(LEF_RELEASE) > /dev/null 2>&1; then \
	  echo "lef-same-bad: another abstract passed"; exit 1; fi
	@echo "lef-same-bad: another abstract was rejected, as it must be"
