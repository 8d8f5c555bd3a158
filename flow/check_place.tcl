# ============================================================================
# check_place.tcl
# Checks and slow-corner timing of the first placement
# ============================================================================

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set faults  {}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
set report [open $reports/3_3_place_gp_slow.rpt w]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner" \
  [expr {min(0.0, [worst_slack -max -scene slow])}] [total_negative_slack -max -scene slow]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $reports/3_3_place_gp_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout} -digits 1 >> $reports/3_3_place_gp_slow.rpt

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
check_setup -unconstrained_endpoints -verbose > $reports/3_3_place_gp_unconstrained.rpt
if {[file size $reports/3_3_place_gp_unconstrained.rpt] > 0} {
  lappend faults "unconstrained endpoints, listed in 3_3_place_gp_unconstrained.rpt"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  lappend faults "[llength $open_supplies] supply pins on no net, such as [lrange $open_supplies 0 4]"
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Each constraint file is read again into a scratch mode, with queries that
# note every empty answer. This comes last, because the scratch mode drops
# the flow's own constraints from this session.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::all_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::all_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
foreach sdc [list $::env(PROJECT_ROOT)/flow/flow.sdc {*}[glob $::env(PROJECT_ROOT)/constraints/*.sdc]] {
  read_sdc -mode scratch_[file rootname [file tail $sdc]] $sdc
  foreach empty $::empty_queries {
    lappend faults "[file tail $sdc]: $empty matches nothing"
  }
  set ::empty_queries {}
}

if {[llength $faults]} {
  error "check_place: [join $faults {; }]"
}
puts "Placement check: every endpoint constrained, every supply pin on its net, every constraint matched"
