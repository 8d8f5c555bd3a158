# ============================================================================
# config.mk
# Layout flow settings of frg_slice
# ============================================================================

FLOW_DIR            := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
export PLATFORM            = asap7
export DESIGN_NAME         = frg_slice
export DESIGN_NICKNAME     = frg_slice
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/frg_slice.v
export SDC_FILE            = $(FLOW_DIR)/flow.sdc

# LVT is the default flavour and SLVT a choice for late paths.
export ASAP7_USE_VT        = LVT SLVT

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The SRAM has a typical view only, which both corners read.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline, from the synthesized area with every flop at its scan size
export CORE_TARGET_UTILIZATION = 54
export CORE_TARGET_ASPECT      = 1.5
export CORE_TARGET_MARGIN      = 2

# Logic channel shared by the two tiles of a mirrored pair
export TILE_CHANNEL_WIDTH      = 18

# State-file fence, sized from the unit's synthesized area
export STATE_FILE_UTILIZATION  = 55

# Rows stop 1 um from a macro, so that the 18 um channel keeps rows of 16 um,
# which are long enough for their own taps.
export MACRO_ROWS_HALO_X       = 1
export MACRO_ROWS_HALO_Y       = 1

# Synthesis has sized the netlist for its clock, and the flow's repair at the
# floorplan has no wires to go by. Its buffers are removed as the timing
# placement would remove them.
export REMOVE_ABC_BUFFERS      = 1

export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL    = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL            = $(FLOW_DIR)/check_grid.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export SCAN_CHAINS             = 16
export PLACE_DENSITY           = 0.60

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/check_place.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals on M2 to M7 over the cells' own M1, supply alone on M8 and M9
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
