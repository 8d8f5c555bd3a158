# ============================================================================
# Makefile
# Build, test and layout targets of the slice
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
THREADS     ?= 4

include flow/memory.mk
BUILD       := $(BUILD_DIR)

.PHONY: all ci test signoff-ci early signoff clean

all: test

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include flow/flow.mk
include tools/equivalence.mk
include signoff/checks/checks.mk

# ----------------------------------------------------------------------------
# Tests that need only the sources
# ----------------------------------------------------------------------------
test: model-test cases-check unit bench xcheck

# ----------------------------------------------------------------------------
# Sign-off command, the parts CI runs
# ----------------------------------------------------------------------------
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff-early

# ----------------------------------------------------------------------------
# Whole sign-off from a clean checkout, outside CI
# ----------------------------------------------------------------------------
signoff:
	bash scripts/signoff.sh

# ----------------------------------------------------------------------------
# CI: sources, sign-off functions, flow through global placement
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Layout pictures: units for doc/layout.png, cell density for a run record
# ----------------------------------------------------------------------------
PICTURE_DEF  ?= $(ECO_DIR)/frg_slice.def
PICTURE_PNG  ?= doc/layout$(if $(filter ram32,$(MEMORY)),_ram32).png
PICTURE_LEFS  = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_*.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*.lef) $(FLOW_HOME)/platforms/asap7/lef/$(SRAM_MACRO).lef

.PHONY: picture density-picture unit-cells
picture:
	test -f $(PICTURE_DEF)
	$(PYTHON) flow/picture.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) --png $(PICTURE_PNG)
	test -s $(PICTURE_PNG)

density-picture:
	$(if $(DENSITY_PNG),,$(error DENSITY_PNG must name the image, for example runs/007-density.png))
	test -f $(PICTURE_DEF)
	$(PYTHON) flow/picture.py --density --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) --png $(DENSITY_PNG)
	test -s $(DENSITY_PNG)

# Placed cells by unit, from the same DEF
unit-cells:
	test -f $(PICTURE_DEF)
	$(PYTHON) flow/unit_cells.py --def $(PICTURE_DEF)
