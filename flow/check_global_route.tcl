# ============================================================================
# check_global_route.tcl
# Overflow, timing and size of the global route
# ============================================================================

# The router writes a congestion report only where overflow is left, so a
# report newer than this stage's input means overflow.
set overflow 0
set started [file mtime $::env(RESULTS_DIR)/4_cts.odb]
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  if {[file mtime $report] >= $started && [file size $report] > 0} {
    puts "Global route: overflow left, listed in [file tail $report]"
    incr overflow
  }
}
if {$overflow} {
  error "check_global_route: the global route ends with overflow"
}

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "Global route: no overflow, $cells cells"
foreach scene {slow fast} {
  puts [format "Global route: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_clock_latency -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
