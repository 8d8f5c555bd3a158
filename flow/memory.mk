# ============================================================================
# memory.mk
# Build selection by tile memory
# ============================================================================

# MEMORY selects the build: ram64 holds one fakeram_256x64 a tile, ram32
# two fakeram7_256x32. Each build has its own design description and build
# folder, so both can be laid out side by side.
MEMORY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MEMORY      ?= ram64

# A design description or build folder given on the command line is kept.
# One inherited from the environment is not, since a make that runs the
# other build, as make signoff does, exports its own.
keep_given = $(if $(filter command line,$(origin $(1))),$($(1)),$(2))

ifeq ($(MEMORY),ram64)
SRAM_MACRO  := fakeram_256x64
DESIGN_JSON := $(call keep_given,DESIGN_JSON,design.json)
BUILD_DIR   := $(call keep_given,BUILD_DIR,$(MEMORY_ROOT)/build)
else ifeq ($(MEMORY),ram32)
SRAM_MACRO  := fakeram7_256x32
DESIGN_JSON := $(call keep_given,DESIGN_JSON,design_ram32.json)
BUILD_DIR   := $(call keep_given,BUILD_DIR,$(MEMORY_ROOT)/build/ram32)
else
$(error MEMORY must be ram64 or ram32, not $(MEMORY))
endif

# The sign-off configuration of the build
SIGNOFF_CONFIG := signoff/frg_slice$(if $(filter ram32,$(MEMORY)),_ram32).toml

export MEMORY SRAM_MACRO DESIGN_JSON
