# ============================================================================
# Makefile
# Build, test and layout targets of the slice
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD       := $(or $(BUILD_DIR),build)
THREADS     ?= 4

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
test: model-test cases-check unit bench

# ----------------------------------------------------------------------------
# Sign-off command, the parts CI runs
# ----------------------------------------------------------------------------
signoff-ci:
	signoff run signoff/frg_slice.toml --only lock,design,bench,mutants

early: place
	signoff run signoff/frg_slice.toml --early $(PLACED_DEF)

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
# Layout picture, written to doc/layout.png from the latest placed or routed DEF
# ----------------------------------------------------------------------------
PICTURE_DEF ?= $(ECO_DIR)/frg_slice.def
PICTURE_LAYERS ?= true

.PHONY: picture
picture:
	test -f $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(PICTURE_DEF)) PICTURE_PNG=$(abspath doc/layout.png) \
	  PICTURE_LAYERS=$(PICTURE_LAYERS) openroad -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	test -s doc/layout.png
