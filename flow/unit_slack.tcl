# ============================================================================
# unit_slack.tcl
# Setup slack of every flop data pin at placement
# ============================================================================

define_corners slow
foreach liberty $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $liberty
}

read_db $::env(PLACED_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The functional mode before the tree, so port budgets take the ideal clock
set ::clock_tree_built 0
source $::env(PROJECT_ROOT)/constraints/func.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Data pins
# ----------------------------------------------------------------------------
# Only the D pins are listed, since a scan input carries no functional path.
set report [open $::env(SLACK_FILE) w]
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    puts $report [format "%s %.1f" [get_full_name $pin] [get_property $pin slack_max]]
  }
}
close $report
