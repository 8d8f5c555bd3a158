# ============================================================================
# hold_change.tcl
# Hold slack of every endpoint at one stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(HOLD_CHANGE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree stage is timed on its placement's wires, as its repair saw it,
# and the routed stage on its extracted wires.
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/flow.sdc
set_propagated_clock [all_clocks]

set file [open $::env(HOLD_CHANGE_FILE) w]
foreach scene {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1] {
    puts $file "$scene\t[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
  }
}
close $file
