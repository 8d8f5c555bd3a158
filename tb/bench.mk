# ============================================================================
# bench.mk
# Testbench, unit test and four-state runs
# ============================================================================

include tools/bench_sim.mk

BENCH_BUILD  := $(BUILD)/bench
BENCH_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS := tb/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv
BENCH_FILES  := tb/frg_slice_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
BENCH_CASES  := $(wildcard tests/cases/*.hex)
UNIT_FILES   := tests/unit/frg_core_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
UNIT_LANES   := 1 2 4
UNIT_SEEDS   := 1 2

# The top-level unit tests of the facet enable and the mutant survivors take
# a build of the whole slice for each lane count, so CI runs them at L = 2
# alone and the whole sign-off at every lane count.
ENABLE_LANES ?= $(UNIT_LANES)

GEOMETRY_FILES := tests/unit/frg_geometry_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
GEOMETRY_MODEL := $(BENCH_BUILD)/geometry_model/frg_model.o
PAUSE_FILES    := tests/unit/frg_pause_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
SRAM_FILES     := tests/unit/frg_sram_scan_tb.sv tb/fakeram_256x64.sv rtl/frg_sram_256x64.sv

VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --build-jobs $(THREADS)

.PHONY: bench bench-four-state unit unit-core unit-tile unit-geometry unit-pause unit-enable unit-survivors unit-sram xcheck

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

# ----------------------------------------------------------------------------
# Unit test of control, state file, lanes and tiles, one build per lane count
# ----------------------------------------------------------------------------
$(BENCH_BUILD)/unit_L%/Vfrg_core_tb: $(UNIT_FILES)
	mkdir -p $(@D)
	$(VERILATE) --top-module frg_core_tb -GLANES=$* --Mdir $(@D) $(UNIT_FILES) > $(@D).log 2>&1 \
	  || { tail -n 20 $(@D).log; exit 1; }

unit: unit-core unit-tile unit-geometry unit-pause unit-enable unit-survivors unit-sram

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
TILE_RTL   := rtl/frg_clock_gate.sv rtl/frg_sram_256x64.sv rtl/frg_tile.sv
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
