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

# The tile macro follows the build (flow/memory.mk): fakeram_256x64 in the
# ram64 build, fakeram7_256x32 in the ram32 build. A setting that differs
# between the builds takes its value from NAME_ram64 or NAME_ram32.
export MEMORY             ?= ram64
export SRAM_MACRO          = $(SRAM_MACRO_$(MEMORY))
SRAM_MACRO_ram64           = fakeram_256x64
SRAM_MACRO_ram32           = fakeram7_256x32

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib

# The SRAM has a typical view only, which both corners read.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline frozen at RTL freeze: a core of 198.45 x 131.76 um inside a
# 2.16 um margin. The derivation is in the specification's floorplan section.
export DIE_AREA                = 0 0 202.77 136.08
export CORE_AREA               = 2.16 2.16 200.61 133.92

# Starting utilization and aspect that the outline was sized for, which the
# floorplan check holds the placement to
export CORE_TARGET_UTILIZATION = 54
export CORE_TARGET_ASPECT      = 1.5

# Logic channel between the macros that face it: a mirrored pair's two
# tiles in the ram64 build, one tile's I and Q macros in the ram32 build
export TILE_CHANNEL_WIDTH      = $(TILE_CHANNEL_WIDTH_$(MEMORY))
TILE_CHANNEL_WIDTH_ram64       = 18
TILE_CHANNEL_WIDTH_ram32       = 9

# State-file fence, sized from the unit's synthesized area, east of a west
# band for the input and geometry units of this share of the core's width
export STATE_FILE_UTILIZATION  = 55
export WEST_BAND_SHARE         = 0.2

# Lane fences east of the state file, sized the same way, with a gap (um)
# for the buffers that join neither fence
export LANE_UTILIZATION        = 55
export LANE_FENCE_GAP          = 2

# Rows stop 1 um from a macro, so that the 18 um channel keeps rows of 16 um,
# which are long enough for their own taps.
export MACRO_ROWS_HALO_X       = 1
export MACRO_ROWS_HALO_Y       = 1

# Synthesis has sized the netlist for its clock, and the flow's repair at the
# floorplan has no wires to go by. Its buffers are removed as the timing
# placement would remove them.
export REMOVE_ABC_BUFFERS      = 1

export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL    = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl

# Strap density of M5, M6 and M7 over the tile rows, against the core grid
export TILE_GRID_DENSITY       = $(TILE_GRID_DENSITY_$(MEMORY))
TILE_GRID_DENSITY_ram64        = 1
TILE_GRID_DENSITY_ram32        = 2
export POST_PDN_TCL            = $(FLOW_DIR)/check_grid.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export SCAN_CHAINS             = 16
export PLACE_DENSITY           = 0.60

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/global_place_hook.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/spare_places.tcl

# Spare groups for metal-only fixes, shared out by region area with a floor
# in each fence and tile channel. A group keeps this far (um) from a signal
# pin, so that the port registers stay beside their pins, and from the
# trunk's buffers. The ram32 build's eight channels hold two groups each,
# above their share by area, so it has more groups, which keep the open
# regions' windows near those of the ram64 build.
export SPARE_GROUPS            = $(SPARE_GROUPS_$(MEMORY))
SPARE_GROUPS_ram64             = 64
SPARE_GROUPS_ram32             = 78
export SPARE_FENCE_MINIMUM     = 4
export SPARE_CHANNELS          = $(SPARE_CHANNELS_$(MEMORY))
export SPARE_CHANNEL_MINIMUM   = $(SPARE_CHANNEL_MINIMUM_$(MEMORY))
SPARE_CHANNELS_ram64           = 4
SPARE_CHANNELS_ram32           = 8
SPARE_CHANNEL_MINIMUM_ram64    = 1
SPARE_CHANNEL_MINIMUM_ram32    = 2
export SPARE_PIN_KEEPOUT       = 6
export SPARE_TRUNK_KEEPOUT     = 3

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL             = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl

# The trunk runs from the clk pin along the south edge and up to the core's
# centre, one buffer at the pin and then one every 90 um or less.
export CLOCK_TRUNK_PORT        = clk
export CLOCK_TRUNK_BUFFER      = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_SPACING     = 90
export CLOCK_TREE_BUFFERS      = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Each SRAM clock pin has a buffer of its own on the tile's gated clock, in
# the ram32 build behind the wrapper's gate, which is sized to this cell.
export CLOCK_SRAM_BUFFER       = BUFx12f_ASAP7_75t_L
export CLOCK_SRAM_GATE         = ICGx4_ASAP7_75t_L

# Window of the macros' clock offset (ps at FF, placement parasitics) ahead
# of the registers that drive them. A tile outside it puts its registers or
# its macros behind a buffer of this cell. The ram32 build's tree aims at a
# softer leaf slew (below), with which tiles left at 3 to 9 ps took about
# 125 SRAM hold buffers each, so its registers move below 10 ps.
export CLOCK_SRAM_OFFSET_MIN   = $(CLOCK_SRAM_OFFSET_MIN_$(MEMORY))
CLOCK_SRAM_OFFSET_MIN_ram64    = 3
CLOCK_SRAM_OFFSET_MIN_ram32    = 10
export CLOCK_SRAM_OFFSET_MAX   = 15
export CLOCK_TILE_BUFFER       = BUFx12f_ASAP7_75t_L
export CLOCK_TILE_BUFFER_PS    = 13

# The builder's own skew bound (ps) leaves room under the limit for the
# routed wires and the SRAM leaves.
export CLOCK_TREE_MAX_SKEW     = 50

# Slew (ps) that the tree's leaves aim at on the register clock pins, where a
# build sets one. Left empty, the builder aims at about 33 ps at SS from the
# libraries, against the limit of 60 ps at TT. At that aim the ram32 build's
# tree came out a level deeper than the ram64 build's, with larger cells, and
# its logic power over 19.0 mW. At 40 ps it is shallower and lighter.
export CLOCK_TREE_MAX_SLEW     = $(CLOCK_TREE_MAX_SLEW_$(MEMORY))
CLOCK_TREE_MAX_SLEW_ram64      =
CLOCK_TREE_MAX_SLEW_ram32      = 40

# Timing is repaired in the post-tree hook, once the port budgets have been
# set again from the built tree. The setup margin (ps) covers the step from
# estimated to extracted wires. The hold margin is the ECO stage's 6 ps and
# 3 ps more, by which the routed wires lowered hold at FF at 1% of the ends
# that the tree left under 30 ps (make hold-change on release 2.1's layout).
export SKIP_CTS_REPAIR_TIMING  = 1
export SETUP_SLACK_MARGIN      = 10
export HOLD_SLACK_MARGIN       = 9

# Limits of the clock check, in ps at every sink, SRAM clock pins included
export CLOCK_INSERTION_LIMIT   = 350
export CLOCK_SKEW_LIMIT        = 80

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals on M2 to M7 over the cells' own M1, supply alone on M8 and M9
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# Clock nets above the leaves run on M5 to M7.
export MIN_CLK_ROUTING_LAYER   = M5

export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/global_route_repair.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/check_global_route.tcl
export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/check_route.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# A chip that times the slice flat reads its hold a few ps worse than the
# slice alone, so the ECO restores 6 ps of hold margin at both corners.
export ECO_SETUP_MARGIN        = 0
export ECO_HOLD_MARGIN         = 6

# Power recovery on the extracted wires takes every path (percent) with more
# than the recovery margin (ps) of setup slack at SS. The margin leaves room
# for a metal-only fix: a spare NAND2x1 put in series from a group 20 um
# away cost 32 to 117 ps, 56.8 ps on average over twelve paths (make
# spare-delay), rounded up to 60 ps.
export ECO_RECOVER_POWER       = 100
export ECO_RECOVER_MARGIN      = 60

# Repair rounds on the routed database at most
export ECO_ROUNDS              = 3

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The sign-off command judges the drop with the bump feed points, so the
# flow's own analysis from every top strap is left out.
export PWR_NETS_VOLTAGES       =
export GND_NETS_VOLTAGES       =

# The hooks print each stage's own figures in place of the stock metrics.
export SKIP_REPORT_METRICS     = 1
