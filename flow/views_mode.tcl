# ============================================================================
# views_mode.tcl
# Constraints of one mode on the built tree
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set views $::env(VIEWS_DIR)
set mode  $::env(VIEWS_MODE)
set sdc   $views/frg_slice_$mode.sdc

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $views/frg_slice_[lindex $::env(CORNERS) 0].spef

# The mode's port budgets count from this layout's clock arrival, as they
# do at sign-off.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/$mode.sdc
write_sdc -no_timestamp $sdc

# The driving cell is written with the slow corner's library, which a
# session at the fast corner lacks. The library is left out, so that the
# cell is found at either corner.
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text
set file [open $sdc w]
puts -nonewline $file $text
close $file
