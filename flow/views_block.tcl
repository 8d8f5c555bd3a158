# ============================================================================
# views_block.tcl
# Port timing of the slice from its own layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/views_ports.tcl

# ----------------------------------------------------------------------------
# Layout, parasitics and constraints of the mode
# ----------------------------------------------------------------------------
# The final report's extraction is read rather than the hand-off SPEF, so
# that the views are held to parasitics they were not written from.
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/$::env(VIEWS_MODE).sdc

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------
write_port_figures $::env(VIEWS_PORTS) $port_groups

# The mean clock arrival at the registers, from which the port budgets count
set file [open $::env(VIEWS_PORTS) a]
foreach clock {clk pclk} {
  puts $file [format "# clock %s mean_arrival %.2f" $clock [mean_clock_arrival $clock]]
}
close $file
