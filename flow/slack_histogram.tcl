# ============================================================================
# slack_histogram.tcl
# Setup slack of every endpoint at SS, by bin
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set edges {0 10 20 30 40 50 60 80 100 150 200 300}
set counts [lrepeat [expr {[llength $edges] + 1}] 0]
set total 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set bin 0
  while {$bin < [llength $edges] && $slack >= [lindex $edges $bin]} {
    incr bin
  }
  lset counts $bin [expr {[lindex $counts $bin] + 1}]
  incr total
}

set report [open $::env(SLACK_HISTOGRAM_REPORT) w]
puts $report "Setup slack at the slow corner, $total endpoints"
puts $report ""
puts $report [format "%-16s %8s %8s" "slack, ps" endpoints share]
for {set bin 0} {$bin <= [llength $edges]} {incr bin} {
  if {$bin == 0} {
    set label "under [lindex $edges 0]"
  } elseif {$bin == [llength $edges]} {
    set label "[lindex $edges end] and over"
  } else {
    set label "[lindex $edges [expr {$bin - 1}]] to [lindex $edges $bin]"
  }
  puts $report [format "%-16s %8d %7.1f%%" $label [lindex $counts $bin] [expr {100.0 * [lindex $counts $bin] / max($total, 1)}]]
}
close $report
