# ============================================================================
# views_liberty.tcl
# Liberty view of the slice in one mode and corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set views   $::env(VIEWS_DIR)
set corner  $::env(CORNERS)
set liberty $::env(VIEWS_LIBERTY)

# A session with a second corner loaded writes the fast view with the slow
# clock-to-output times, and a driving cell is counted into every arc from
# the clock, so both are refused.
if {[llength $corner] != 1} {
  error "views_liberty: [file tail $liberty] needs one corner, not '$corner'"
}
set file [open $::env(VIEWS_SDC)]
set constraints [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell} $constraints]} {
  error "views_liberty: [file tail $::env(VIEWS_SDC)] sets driving cells"
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $views/frg_slice_$corner.spef
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name [file rootname [file tail $liberty]] $liberty
