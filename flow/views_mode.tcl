# ============================================================================
# views_mode.tcl
# Constraints of one mode on the built tree
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set views $::env(VIEWS_DIR)
set mode  $::env(VIEWS_MODE)

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $views/frg_slice_[lindex $::env(CORNERS) 0].spef

# The mode's port budgets count from this layout's clock arrival, as they
# do at sign-off.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/$mode.sdc
write_sdc -no_timestamp $views/frg_slice_$mode.sdc
