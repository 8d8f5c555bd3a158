# ============================================================================
# eco.tcl
# Timing and slew repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set results $::env(ECO_RESULTS)
set report  [open $::env(ECO_REPORTS)/eco.rpt w]

# Violations are counted against these margins, 0 ps unless given.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------
proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all {VIOLATED} $text]
}

proc violations {setup_margin hold_margin} {
  set found [dict create limits [limit_violations]]
  foreach scene {slow fast} {
    dict set found setup_$scene [worst_slack -max -scene $scene]
    dict set found hold_$scene  [worst_slack -min -scene $scene]
  }
  set failing [expr {[dict get $found limits] > 0}]
  foreach scene {slow fast} {
    if {[dict get $found setup_$scene] < $setup_margin || [dict get $found hold_$scene] < $hold_margin} {
      set failing 1
    }
  }
  dict set found failing $failing
  return $found
}

proc report_line {label found} {
  format "%-8s %10.1f %10.1f %10.1f %10.1f %8d" $label \
    [dict get $found setup_slow] [dict get $found setup_fast] \
    [dict get $found hold_slow] [dict get $found hold_fast] [dict get $found limits]
}

extract_routed $results/eco_before.spef
set before [violations $setup_margin $hold_margin]

puts $report "ECO on the routed database, margins $setup_margin ps (setup) and $hold_margin ps (hold)"
puts $report ""
puts $report [format "%-8s %10s %10s %10s %10s %8s" "" "setup SS" "setup FF" "hold SS" "hold FF" "limits"]
puts $report [report_line before $before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each cell's master and place are noted first, so that the nets of every
# cell that the repair adds, resizes or moves can be rerouted.
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# The repair's power recovery gives back size and buffers on paths with
# setup slack beyond the recovery margin, before the last hold repair, so
# that hold is timed on the recovered netlist. The port buffers and those of
# the slew and hold repairs keep their size. Hold is then repaired only at the ends
# that miss its margin, and setup where it misses.
set recover_margin [expr {[info exists ::env(ECO_RECOVER_MARGIN)] ? $::env(ECO_RECOVER_MARGIN) : 0}]
set recover_share  [expr {[info exists ::env(ECO_RECOVER_POWER)] ? $::env(ECO_RECOVER_POWER) : 0}]
set hold_options   [expr {[info exists ::env(ECO_HOLD_REPAIR_ARGS)] ? $::env(ECO_HOLD_REPAIR_ARGS) : ""}]

# A round repairs, legalizes, reroutes every net on a changed cell and
# fills again, and returns the names of the changed cells. Power is recovered
# in the first round only.
proc repair_round {recover_share recover_margin setup_margin hold_margin hold_options} {
  set block [ord::get_db_block]
  remove_fillers
  set states [cell_states $block]
  global_route -start_incremental

  if {$recover_share > 0} {
    set kept {}
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch]} continue
      if {[regexp {^(input|output|wire|max_cap|max_length|load_slew|hold)\d*} [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend kept $inst
      }
    }
    # The recovery is taken back whole when an end stays under its margin,
    # so the ends under the margin are first repaired to 5 ps above it,
    # since the repair can stop a fraction of a ps short of its aim.
    repair_timing -setup -setup_margin [expr {$recover_margin + 5}]
    repair_timing -recover_power $recover_share -setup_margin $recover_margin
    foreach inst $kept {
      $inst setDoNotTouch 0
    }
    puts "ECO: power recovered on paths with more than $recover_margin ps of setup slack,\
      [llength $kept] port, slew and hold buffers kept"
  }

  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options

  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose

  set changed {}
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $states $name] && [dict get $states $name] eq $state} continue
    lappend changed $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }

  # Wires of every net on a changed cell are taken out, so that the router
  # lays them anew from the incremental guides.
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "eco: the routed design has unrouted nets"
  }
  set drc_file [open $::env(ECO_REPORTS)/eco_route_drc.rpt]
  set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
  close $drc_file
  if {$drc_count} {
    error "eco: the detailed route left $drc_count violations"
  }
  check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  puts "ECO: [llength $changed] cells added, resized or moved, [dict size $nets] nets rerouted"
  return $changed
}

# The repair of a round works on estimates for the nets that it changes, so
# a second round repairs what the rerouted wires left.
set changed {}
set found $before
set round 0
while {$round < $::env(ECO_ROUNDS) && ([dict get $found failing] || ($round == 0 && $recover_share > 0))} {
  incr round
  foreach name [repair_round [expr {$round == 1 ? $recover_share : 0}] $recover_margin \
    $setup_margin $hold_margin $hold_options] {
    dict set changed $name 1
  }
  extract_routed $results/eco_round$round.spef
  set found [violations $setup_margin $hold_margin]
  puts $report [report_line "round $round" $found]
}
set changed [dict keys $changed]
if {!$round} {
  puts "ECO: nothing violated, the routed database is written unchanged"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
write_db  $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

set after $found
puts $report [report_line after $after]
puts $report ""
puts $report "[llength $changed] cells added, resized or moved"
puts $report "Result: [expr {[dict get $after failing] ? "FAIL, violations remain" : "pass"}]"
close $report
