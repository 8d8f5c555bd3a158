# ============================================================================
# bench.mk
# Testbench, unit test and four-state runs
# ============================================================================

include tools/bench_sim.mk

# The ram32 build takes DESIGN_JSON=design_ram32.json. Each design file
# builds in a folder of its own, since the two wrappers share a module name
# and a switch would not be seen as a change by make.
DESIGN_JSON  ?= design.json
design_list   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["$(1)"]))')

BENCH_BUILD  := $(BUILD)/bench$(subst design,,$(basename $(notdir $(DESIGN_JSON))))
BENCH_RTL    := $(call design_list,files)
MACRO_MODELS ?= $(foreach macro,$(call design_list,macros),tb/$(macro).sv)
BENCH_MODELS := $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.sv
SRAM_WRAPPER := $(filter %/frg_sram_256x64.sv,$(BENCH_RTL))
BENCH_FILES  := tb/frg_slice_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
BENCH_CASES  := $(wildcard tests/cases/*.hex)
UNIT_FILES   := tests/unit/frg_core_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
UNIT_LANES   := 1 2 4
UNIT_SEEDS   := 1 2

# The top-level unit tests of the facet enable, the mutant survivors and the
# handshakes in reset take a build of the whole slice for each lane count, so
# CI runs them at L = 2 alone and the whole sign-off at every lane count.
ENABLE_LANES ?= $(UNIT_LANES)

GEOMETRY_FILES := tests/unit/frg_geometry_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
GEOMETRY_MODEL := $(BENCH_BUILD)/geometry_model/frg_model.o
PAUSE_FILES    := tests/unit/frg_pause_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
SRAM_FILES     := tests/unit/frg_sram_scan_tb.sv $(BENCH_MODELS) rtl/frg_clock_gate.sv $(SRAM_WRAPPER)

VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --build-jobs $(THREADS)

.PHONY: bench bench-four-state unit unit-core unit-tile unit-geometry unit-pause unit-enable unit-survivors unit-sram \
  unit-sram32 unit-sram32-bad unit-reset-ports unit-reset-ports-bad unit-reset-ports-drain-bad design-ram32 \
  design-ram32-check design-ram32-check-bad xcheck xcheck-bad

# ----------------------------------------------------------------------------
# Top-level testbench
# ----------------------------------------------------------------------------
$(BENCH_BUILD)/verilator/Vfrg_slice_tb: $(BENCH_FILES)
	mkdir -p $(@D)
	$(VERILATE) --top-module frg_slice_tb --Mdir $(@D) $(BENCH_FILES) > $(@D).log 2>&1 \
	  || { tail -n 20 $(@D).log; exit 1; }

bench: $(BENCH_BUILD)/verilator/Vfrg_slice_tb $(BENCH_CASES)
	tb/run_bench.sh $(BENCH_BUILD)/logs $<

bench-four-state: $(BENCH_FILES) $(BENCH_CASES)
	tb/run_bench.sh $(BENCH_BUILD)/four_state $(SIM_FOUR_STATE) $(BENCH_FILES)

# Control outputs must be known from reset on, with every flop starting unknown
xcheck: $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	$(SIM_FOUR_STATE) $(BENCH_FILES) +test=xcheck +period_ns=1.0 > $(BENCH_BUILD)/xcheck.log 2>&1 || true
	@grep -v '^- ' $(BENCH_BUILD)/xcheck.log | tail -n 3
	@! grep -q "BENCH FAIL" $(BENCH_BUILD)/xcheck.log
	@test "$$(grep -v '^- ' $(BENCH_BUILD)/xcheck.log | grep -v '^[[:space:]]*$$' | tail -n 1)" = "BENCH PASS"

# The same run on a copy of the drain whose output queue count is not reset,
# which must leave m_axis_tile_tvalid unknown after the first reset
XCHECK_BAD_DIR   := $(BENCH_BUILD)/xcheck_bad
XCHECK_BAD_FILES := $(patsubst rtl/frg_drain.sv,$(XCHECK_BAD_DIR)/frg_drain.sv,$(BENCH_FILES))

xcheck-bad:
	@mkdir -p $(XCHECK_BAD_DIR)
	@test "$(XCHECK_BAD_FILES)" != "$(BENCH_FILES)" \
	  || { echo "xcheck-bad: rtl/frg_drain.sv is not in the design's files"; exit 1; }
	@sed -e "/^ *queue_count_q <= '0;$$/d" rtl/frg_drain.sv > $(XCHECK_BAD_DIR)/frg_drain.sv
	@test $$(( $$(wc -l < rtl/frg_drain.sv) - $$(wc -l < $(XCHECK_BAD_DIR)/frg_drain.sv) )) -eq 1 \
	  || { echo "xcheck-bad: the edit did not remove exactly one line"; exit 1; }
	@$(SIM_FOUR_STATE) $(XCHECK_BAD_FILES) +test=xcheck +period_ns=1.0 > $(XCHECK_BAD_DIR)/xcheck.log 2>&1 || true
	@grep -m 3 "BENCH FAIL" $(XCHECK_BAD_DIR)/xcheck.log | sed 's/^/    /' || true
	@if grep -q "^BENCH PASS" $(XCHECK_BAD_DIR)/xcheck.log; then echo "xcheck-bad: the run passed"; exit 1; fi
	@grep -q "^BENCH FAIL m_axis_tile_tvalid unknown" $(XCHECK_BAD_DIR)/xcheck.log \
	  || { echo "xcheck-bad: the run failed for another reason"; exit 1; }
	@echo "xcheck-bad: rejected, as it must be"

# ----------------------------------------------------------------------------
# Unit test of control, state file, lanes and tiles, one build per lane count
# ----------------------------------------------------------------------------
$(BENCH_BUILD)/unit_L%/Vfrg_core_tb: $(UNIT_FILES)
	mkdir -p $(@D)
	$(VERILATE) --top-module frg_core_tb -GLANES=$* --Mdir $(@D) $(UNIT_FILES) > $(@D).log 2>&1 \
	  || { tail -n 20 $(@D).log; exit 1; }

unit: unit-core unit-tile unit-geometry unit-pause unit-enable unit-survivors unit-reset-ports unit-sram unit-sram32

unit-core: $(foreach lanes,$(UNIT_LANES),$(BENCH_BUILD)/unit_L$(lanes)/Vfrg_core_tb)
	@failed=0; \
	for lanes in $(UNIT_LANES); do \
	  for seed in $(UNIT_SEEDS); do \
	    log=$(BENCH_BUILD)/unit_L$$lanes.seed$$seed.log; \
	    $(BENCH_BUILD)/unit_L$$lanes/Vfrg_core_tb +seed=$$seed > $$log 2>&1 || true; \
	    grep -v '^- ' $$log | grep -E "^(UNIT|L=)" | tail -n 6; \
	    if grep -q "UNIT FAIL" $$log || ! grep -q "^UNIT PASS" $$log; then failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Unit test of one tile and its word gates, one build per lane count
# ----------------------------------------------------------------------------
TILE_RTL   := rtl/frg_clock_gate.sv $(SRAM_WRAPPER) rtl/frg_tile.sv
TILE_FILES := tests/unit/frg_tile_tb.sv $(BENCH_MODELS) $(TILE_RTL)

$(BENCH_BUILD)/tile_L%/Vfrg_tile_tb: $(TILE_FILES)
	mkdir -p $(@D)
	$(VERILATE) --top-module frg_tile_tb -GLANES=$* --Mdir $(@D) $(TILE_FILES) > $(@D).log 2>&1 \
	  || { tail -n 20 $(@D).log; exit 1; }

unit-tile: $(foreach lanes,$(UNIT_LANES),$(BENCH_BUILD)/tile_L$(lanes)/Vfrg_tile_tb)
	@failed=0; \
	for lanes in $(UNIT_LANES); do \
	  for seed in $(UNIT_SEEDS); do \
	    log=$(BENCH_BUILD)/tile_L$$lanes.seed$$seed.log; \
	    $(BENCH_BUILD)/tile_L$$lanes/Vfrg_tile_tb +seed=$$seed > $$log 2>&1 || true; \
	    grep -v '^- ' $$log | grep -E "^(UNIT|L=)" | tail -n 6; \
	    if grep -q "UNIT FAIL" $$log || ! grep -q "^UNIT PASS" $$log; then failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Unit test of the geometry unit against the model, one build per lane count
# ----------------------------------------------------------------------------
# The model is compiled as C, so that its functions keep C linkage for the
# DPI imports.
$(GEOMETRY_MODEL): model/frg_model.c model/frg_model.h
	mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -c -o $@ $<

$(BENCH_BUILD)/geometry_L%/Vfrg_geometry_tb: $(GEOMETRY_FILES) $(GEOMETRY_MODEL)
	mkdir -p $(@D)
	$(VERILATE) --top-module frg_geometry_tb -GLANES=$* --Mdir $(@D) $(GEOMETRY_FILES) $(abspath $(GEOMETRY_MODEL)) \
	  > $(@D).log 2>&1 || { tail -n 20 $(@D).log; exit 1; }

unit-geometry: $(foreach lanes,$(UNIT_LANES),$(BENCH_BUILD)/geometry_L$(lanes)/Vfrg_geometry_tb)
	@failed=0; \
	for lanes in $(UNIT_LANES); do \
	  for seed in $(UNIT_SEEDS); do \
	    log=$(BENCH_BUILD)/geometry_L$$lanes.seed$$seed.log; \
	    $(BENCH_BUILD)/geometry_L$$lanes/Vfrg_geometry_tb +seed=$$seed > $$log 2>&1 || true; \
	    grep -v '^- ' $$log | grep -E "^(UNIT|L=)" | tail -n 6; \
	    if grep -q "UNIT FAIL" $$log || ! grep -q "^UNIT PASS" $$log; then failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Table rewrite during a pause, at the top level against the model
# ----------------------------------------------------------------------------
$(BENCH_BUILD)/pause/Vfrg_pause_tb: $(PAUSE_FILES) $(GEOMETRY_MODEL)
	mkdir -p $(@D)
	$(VERILATE) --top-module frg_pause_tb --Mdir $(@D) $(PAUSE_FILES) $(abspath $(GEOMETRY_MODEL)) \
	  > $(@D).log 2>&1 || { tail -n 20 $(@D).log; exit 1; }

unit-pause: $(BENCH_BUILD)/pause/Vfrg_pause_tb
	@failed=0; \
	for seed in $(UNIT_SEEDS); do \
	  log=$(BENCH_BUILD)/pause.seed$$seed.log; \
	  $(BENCH_BUILD)/pause/Vfrg_pause_tb +seed=$$seed > $$log 2>&1 || true; \
	  grep -v '^- ' $$log | grep -E "^(UNIT|case|L=)" | tail -n 12; \
	  if grep -q "UNIT FAIL" $$log || ! grep -q "^UNIT PASS" $$log; then failed=1; fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Facet enable across presetn, saturation and lane counts, at the top level
# ----------------------------------------------------------------------------
ENABLE_FILES := tests/unit/frg_enable_tb.sv $(BENCH_MODELS) $(BENCH_RTL)

$(BENCH_BUILD)/enable_L%/Vfrg_enable_tb: $(ENABLE_FILES) $(GEOMETRY_MODEL)
	mkdir -p $(@D)
	$(VERILATE) --top-module frg_enable_tb -GLANES=$* --Mdir $(@D) $(ENABLE_FILES) $(abspath $(GEOMETRY_MODEL)) \
	  > $(@D).log 2>&1 || { tail -n 20 $(@D).log; exit 1; }

unit-enable: $(foreach lanes,$(ENABLE_LANES),$(BENCH_BUILD)/enable_L$(lanes)/Vfrg_enable_tb)
	@failed=0; \
	for lanes in $(ENABLE_LANES); do \
	  for seed in $(UNIT_SEEDS); do \
	    log=$(BENCH_BUILD)/enable_L$$lanes.seed$$seed.log; \
	    $(BENCH_BUILD)/enable_L$$lanes/Vfrg_enable_tb +seed=$$seed > $$log 2>&1 || true; \
	    grep -v '^- ' $$log | grep -E "^(UNIT|item [0-9]+ |L=)"; \
	    if grep -q "UNIT FAIL" $$log || ! grep -q "^UNIT PASS" $$log; then failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# APB read data after an abort and saturation by component, at the top level
# ----------------------------------------------------------------------------
SURVIVORS_FILES := tests/unit/frg_survivors_tb.sv $(BENCH_MODELS) $(BENCH_RTL)

$(BENCH_BUILD)/survivors_L%/Vfrg_survivors_tb: $(SURVIVORS_FILES) $(GEOMETRY_MODEL)
	mkdir -p $(@D)
	$(VERILATE) --top-module frg_survivors_tb -GLANES=$* --Mdir $(@D) $(SURVIVORS_FILES) $(abspath $(GEOMETRY_MODEL)) \
	  > $(@D).log 2>&1 || { tail -n 20 $(@D).log; exit 1; }

unit-survivors: $(foreach lanes,$(ENABLE_LANES),$(BENCH_BUILD)/survivors_L$(lanes)/Vfrg_survivors_tb)
	@failed=0; \
	for lanes in $(ENABLE_LANES); do \
	  for seed in $(UNIT_SEEDS); do \
	    log=$(BENCH_BUILD)/survivors_L$$lanes.seed$$seed.log; \
	    $(BENCH_BUILD)/survivors_L$$lanes/Vfrg_survivors_tb +seed=$$seed > $$log 2>&1 || true; \
	    grep -v '^- ' $$log | grep -E "^(UNIT|case [a-z]+ |L=)"; \
	    if grep -q "UNIT FAIL" $$log || ! grep -q "^UNIT PASS" $$log; then failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Port handshakes while a reset is asserted, at the top level
# ----------------------------------------------------------------------------
RESET_PORTS_FILES := tests/unit/frg_reset_ports_tb.sv $(BENCH_MODELS) $(BENCH_RTL)

$(BENCH_BUILD)/reset_ports_L%/Vfrg_reset_ports_tb: $(RESET_PORTS_FILES)
	mkdir -p $(@D)
	$(VERILATE) --top-module frg_reset_ports_tb -GLANES=$* --Mdir $(@D) $(RESET_PORTS_FILES) > $(@D).log 2>&1 \
	  || { tail -n 20 $(@D).log; exit 1; }

unit-reset-ports: $(foreach lanes,$(ENABLE_LANES),$(BENCH_BUILD)/reset_ports_L$(lanes)/Vfrg_reset_ports_tb)
	@failed=0; \
	for lanes in $(ENABLE_LANES); do \
	  for seed in $(UNIT_SEEDS); do \
	    log=$(BENCH_BUILD)/reset_ports_L$$lanes.seed$$seed.log; \
	    $(BENCH_BUILD)/reset_ports_L$$lanes/Vfrg_reset_ports_tb +seed=$$seed > $$log 2>&1 || true; \
	    grep -v '^- ' $$log | grep -E "^(UNIT|case |L=)"; \
	    if grep -q "UNIT FAIL" $$log || ! grep -q "^UNIT PASS" $$log; then failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# The same test at L = 2 on a copy of the top whose three handshakes are
# connected straight to their units, which must fail in all three cases
RESET_PORTS_BAD_DIR  := $(BENCH_BUILD)/reset_ports_bad
RESET_PORTS_BAD_EDIT := s/vis_tready & rst_n;/vis_tready;/; s/tile_tvalid & rst_n;/tile_tvalid;/; \
  s/apb_ready & presetn;/apb_ready;/
RESET_PORTS_BAD_RTL  := $(patsubst rtl/frg_slice.sv,$(RESET_PORTS_BAD_DIR)/frg_slice.sv,$(BENCH_RTL))

unit-reset-ports-bad:
	@mkdir -p $(RESET_PORTS_BAD_DIR)
	@test "$(RESET_PORTS_BAD_RTL)" != "$(BENCH_RTL)" \
	  || { echo "unit-reset-ports-bad: rtl/frg_slice.sv is not in the design's files"; exit 1; }
	@sed -e '$(RESET_PORTS_BAD_EDIT)' rtl/frg_slice.sv > $(RESET_PORTS_BAD_DIR)/frg_slice.sv
	@! cmp -s rtl/frg_slice.sv $(RESET_PORTS_BAD_DIR)/frg_slice.sv \
	  || { echo "unit-reset-ports-bad: the edit changed nothing"; exit 1; }
	@! grep -qE '(vis_tready|tile_tvalid) & rst_n;|apb_ready & presetn;' $(RESET_PORTS_BAD_DIR)/frg_slice.sv \
	  || { echo "unit-reset-ports-bad: a handshake is still gated"; exit 1; }
	@$(VERILATE) --top-module frg_reset_ports_tb -GLANES=2 --Mdir $(RESET_PORTS_BAD_DIR)/verilator \
	  tests/unit/frg_reset_ports_tb.sv $(BENCH_MODELS) $(RESET_PORTS_BAD_RTL) \
	  > $(RESET_PORTS_BAD_DIR)/build.log 2>&1 || { tail -n 20 $(RESET_PORTS_BAD_DIR)/build.log; exit 1; }
	@$(RESET_PORTS_BAD_DIR)/verilator/Vfrg_reset_ports_tb +seed=1 > $(RESET_PORTS_BAD_DIR)/run.log 2>&1 || true
	@grep -E "^(UNIT FAIL L=|case )" $(RESET_PORTS_BAD_DIR)/run.log | sed 's/^/    /'
	@if grep -q "^UNIT PASS" $(RESET_PORTS_BAD_DIR)/run.log; then echo "unit-reset-ports-bad: the test passed"; exit 1; fi
	@for message in "vis_reset: s_axis_vis_tready high" "drain_reset: m_axis_tile_tvalid high" \
	  "apb_reset: apb_pready high"; do \
	  grep -q "^UNIT FAIL case $$message" $(RESET_PORTS_BAD_DIR)/run.log \
	    || { echo "unit-reset-ports-bad: no failure \"$$message\""; exit 1; }; \
	done
	@echo "unit-reset-ports-bad: rejected, as it must be"

# The same test at L = 2 on a copy of the drain whose output queue count is
# not reset. Only a cut while the queue holds beats can show it.
RESET_PORTS_DRAIN_BAD_DIR := $(BENCH_BUILD)/reset_ports_drain_bad
RESET_PORTS_DRAIN_BAD_RTL := $(patsubst rtl/frg_drain.sv,$(RESET_PORTS_DRAIN_BAD_DIR)/frg_drain.sv,$(BENCH_RTL))

unit-reset-ports-drain-bad:
	@mkdir -p $(RESET_PORTS_DRAIN_BAD_DIR)
	@test "$(RESET_PORTS_DRAIN_BAD_RTL)" != "$(BENCH_RTL)" \
	  || { echo "unit-reset-ports-drain-bad: rtl/frg_drain.sv is not in the design's files"; exit 1; }
	@sed -e "/^ *queue_count_q <= '0;$$/d" rtl/frg_drain.sv > $(RESET_PORTS_DRAIN_BAD_DIR)/frg_drain.sv
	@! cmp -s rtl/frg_drain.sv $(RESET_PORTS_DRAIN_BAD_DIR)/frg_drain.sv \
	  || { echo "unit-reset-ports-drain-bad: the edit changed nothing"; exit 1; }
	@test $$(( $$(wc -l < rtl/frg_drain.sv) - $$(wc -l < $(RESET_PORTS_DRAIN_BAD_DIR)/frg_drain.sv) )) -eq 1 \
	  || { echo "unit-reset-ports-drain-bad: the edit did not remove exactly one line"; exit 1; }
	@$(VERILATE) --top-module frg_reset_ports_tb -GLANES=2 --Mdir $(RESET_PORTS_DRAIN_BAD_DIR)/verilator \
	  tests/unit/frg_reset_ports_tb.sv $(BENCH_MODELS) $(RESET_PORTS_DRAIN_BAD_RTL) \
	  > $(RESET_PORTS_DRAIN_BAD_DIR)/build.log 2>&1 || { tail -n 20 $(RESET_PORTS_DRAIN_BAD_DIR)/build.log; exit 1; }
	@$(RESET_PORTS_DRAIN_BAD_DIR)/verilator/Vfrg_reset_ports_tb +seed=1 > $(RESET_PORTS_DRAIN_BAD_DIR)/run.log 2>&1 || true
	@grep -E "^(UNIT FAIL|case )" $(RESET_PORTS_DRAIN_BAD_DIR)/run.log | sed 's/^/    /'
	@if grep -q "^UNIT PASS" $(RESET_PORTS_DRAIN_BAD_DIR)/run.log; then \
	  echo "unit-reset-ports-drain-bad: the test passed"; exit 1; fi
	@message="drain_stall_reset: m_axis_tile_tvalid high at a clk edge after rst_n rose"; \
	grep -q "^UNIT FAIL case $$message" $(RESET_PORTS_DRAIN_BAD_DIR)/run.log \
	  || { echo "unit-reset-ports-drain-bad: no failure \"$$message\""; exit 1; }
	@echo "unit-reset-ports-drain-bad: rejected, as it must be"

# ----------------------------------------------------------------------------
# SRAM wrapper during scan shift
# ----------------------------------------------------------------------------
$(BENCH_BUILD)/sram/Vfrg_sram_scan_tb: $(SRAM_FILES)
	mkdir -p $(@D)
	$(VERILATE) --top-module frg_sram_scan_tb --Mdir $(@D) $(SRAM_FILES) > $(@D).log 2>&1 \
	  || { tail -n 20 $(@D).log; exit 1; }

unit-sram: $(BENCH_BUILD)/sram/Vfrg_sram_scan_tb
	@$< > $(BENCH_BUILD)/sram_run.log 2>&1 || true
	@grep -E "^UNIT" $(BENCH_BUILD)/sram_run.log
	@! grep -q "UNIT FAIL" $(BENCH_BUILD)/sram_run.log && grep -q "^UNIT PASS" $(BENCH_BUILD)/sram_run.log

# ----------------------------------------------------------------------------
# Two-macro SRAM wrapper of the ram32 build
# ----------------------------------------------------------------------------
SRAM32_MODELS  := tb/fakeram7_256x32.sv tb/cells/ICGx1_ASAP7_75t_L.sv
SRAM32_FILES   := tests/unit/frg_sram32_tb.sv $(SRAM32_MODELS) rtl/frg_clock_gate.sv rtl/ram32/frg_sram_256x64.sv
SRAM32_BAD_DIR := $(BENCH_BUILD)/sram32_bad

$(BENCH_BUILD)/sram32/Vfrg_sram32_tb: $(SRAM32_FILES)
	mkdir -p $(@D)
	$(VERILATE) --top-module frg_sram32_tb --Mdir $(@D) $(SRAM32_FILES) > $(@D).log 2>&1 \
	  || { tail -n 20 $(@D).log; exit 1; }

unit-sram32: $(BENCH_BUILD)/sram32/Vfrg_sram32_tb
	@$< > $(BENCH_BUILD)/sram32_run.log 2>&1 || true
	@grep -E "^UNIT" $(BENCH_BUILD)/sram32_run.log
	@! grep -q "UNIT FAIL" $(BENCH_BUILD)/sram32_run.log && grep -q "^UNIT PASS" $(BENCH_BUILD)/sram32_run.log

# $(call sram32_fault,name,edit,pattern) runs the test on a copy of the
# wrapper changed by the sed edit, and passes only when the test fails and
# prints the pattern.
define sram32_fault
	@mkdir -p $(SRAM32_BAD_DIR)/$(1)
	@sed -e '$(2)' rtl/ram32/frg_sram_256x64.sv > $(SRAM32_BAD_DIR)/$(1)/frg_sram_256x64.sv
	@! cmp -s rtl/ram32/frg_sram_256x64.sv $(SRAM32_BAD_DIR)/$(1)/frg_sram_256x64.sv \
	  || { echo "$(1): the edit changed nothing"; exit 1; }
	@$(VERILATE) --top-module frg_sram32_tb --Mdir $(SRAM32_BAD_DIR)/$(1)/verilator tests/unit/frg_sram32_tb.sv \
	  $(SRAM32_MODELS) rtl/frg_clock_gate.sv $(SRAM32_BAD_DIR)/$(1)/frg_sram_256x64.sv \
	  > $(SRAM32_BAD_DIR)/$(1)/build.log 2>&1 || { tail -n 20 $(SRAM32_BAD_DIR)/$(1)/build.log; exit 1; }
	@$(SRAM32_BAD_DIR)/$(1)/verilator/Vfrg_sram32_tb > $(SRAM32_BAD_DIR)/$(1)/run.log 2>&1 || true
	@grep -m 4 -E "^UNIT" $(SRAM32_BAD_DIR)/$(1)/run.log | sed 's/^/    /'
	@if grep -q "^UNIT PASS" $(SRAM32_BAD_DIR)/$(1)/run.log; then echo "$(1): the test passed"; exit 1; fi
	@grep -q "^UNIT FAIL .*$(3)" $(SRAM32_BAD_DIR)/$(1)/run.log \
	  || { echo "$(1): the test failed for another reason"; exit 1; }
	@echo "$(1): rejected, as it must be"
endef

# Crossed read halves, a gate open in every functional cycle, a gate closed
# in shift, and a chip enable that ignores shift
unit-sram32-bad:
	$(call sram32_fault,sram32-halves,s/rdata\[31:0\]/READ_LOW/; s/rdata\[63:32\]/rdata[31:0]/; s/READ_LOW/rdata[63:32]/,reads)
	$(call sram32_fault,sram32-gate,s/\.enable *(chip_enable)/.enable      (~scan_en)/,macro edges)
	$(call sram32_fault,sram32-shift-gate,s/\.test_enable *(scan_en)/.test_enable (ce)/,macro edges)
	$(call sram32_fault,sram32-scan,s/ce & ~scan_en;/ce;/,macro enables)

# ----------------------------------------------------------------------------
# Design file of the ram32 build
# ----------------------------------------------------------------------------
# design_ram32.json is design.json with the other wrapper and macro, made by
# scripts/design_ram32.py, so a change to design.json must be carried over.
design-ram32:
	python3 scripts/design_ram32.py --design design.json --out design_ram32.json

design-ram32-check:
	python3 scripts/design_ram32.py --design design.json --check design_ram32.json

# A design file whose bench runs differ from those of design_ram32.json
DESIGN_RAM32_BAD := $(BUILD)/design_ram32_bad

design-ram32-check-bad:
	@mkdir -p $(DESIGN_RAM32_BAD)
	@sed 's/"+test=workload"/"+test=workload +seed=3"/' design.json > $(DESIGN_RAM32_BAD)/design.json
	@! cmp -s design.json $(DESIGN_RAM32_BAD)/design.json || { echo "design-ram32-check-bad: the edit changed nothing"; exit 1; }
	@if python3 scripts/design_ram32.py --design $(DESIGN_RAM32_BAD)/design.json --check design_ram32.json \
	  > $(DESIGN_RAM32_BAD)/check.txt 2>&1; then cat $(DESIGN_RAM32_BAD)/check.txt; \
	  echo "design-ram32-check-bad: the check passed"; exit 1; fi
	@cat $(DESIGN_RAM32_BAD)/check.txt
	@grep -q "is stale" $(DESIGN_RAM32_BAD)/check.txt || { echo "design-ram32-check-bad: the check failed for another reason"; exit 1; }
	@echo "design-ram32-check-bad: rejected, as it must be"
