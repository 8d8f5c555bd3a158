# ============================================================================
# check_route.tcl
# Violations and wiring of the detailed route
# ============================================================================

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "check_route: the router wrote no violation report"
}
set file [open $report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "Detailed route: $violations violations left, listed in [file tail $report]"
if {$violations} {
  error "check_route: the detailed route left $violations violations"
}

write_def $::env(RESULTS_DIR)/5_2_route.def
