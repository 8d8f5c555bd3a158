# ============================================================================
# flow.sdc
# Layout constraints, the functional mode with scan shift free
# ============================================================================

source $::env(PROJECT_ROOT)/constraints/func.sdc

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The layout times capture and shift together. scan_en is left free so that
# the shift paths get their hold buffers, and it takes the scan ports' share
# of the period (45%) at clk.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$compute -max 450 [get_ports scan_en]
set_input_delay {*}$compute -min 0   [get_ports scan_en]
