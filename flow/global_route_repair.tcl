# ============================================================================
# global_route_repair.tcl
# Repair after global routing left to the routed stage
# ============================================================================

# The tree stage's hold margin covers the step to routed wires. Global-route
# estimates read hold several ps worse than the extracted wires at some ends
# (a repair there to 0 ps added 391 buffers), so this stage repairs nothing,
# and the ECO stage repairs setup, slew and hold on the extracted wires.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
