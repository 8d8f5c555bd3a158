# ============================================================================
# views.tcl
# LEF abstract and parasitics for hand-off
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set views $::env(VIEWS_DIR)

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $views/frg_slice.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners carry the same
# parasitics under their own names.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
  write_spef $views/frg_slice_$corner.spef
}
