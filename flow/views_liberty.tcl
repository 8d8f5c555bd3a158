# ============================================================================
# views_liberty.tcl
# Liberty view of the slice at one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set views  $::env(VIEWS_DIR)
set corner $::env(CORNERS)

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $views/frg_slice_$corner.spef
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name frg_slice_$corner $views/frg_slice_$corner.lib
