# ============================================================================
# spare_delay.tcl
# Delay of a spare NAND2 put in series, measured
# ============================================================================

# A metal-only fix puts a spare in series on a path. This session does so on
# a few paths of the final database, each from a group about 20 um away,
# routes and extracts again, and reports how much setup slack each path
# lost at the slow corner. The database is never written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(SPARE_DELAY_REPORT) w]

set distance $::env(SPARE_DELAY_DISTANCE)
set probes   $::env(SPARE_DELAY_PROBES)

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc setup_slack_through {pin_name} {
  set paths [find_timing_paths -through [get_pins $pin_name] -path_delay max -scenes slow]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Arrival at the pin itself, on the worst path through it
proc arrival_at {pin_name} {
  set paths [find_timing_paths -through [get_pins $pin_name] -path_delay max -scenes slow]
  foreach point [get_property [lindex $paths 0] points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name [get_pins $pin_name]]} {
      return [get_property $point arrival]
    }
  }
  error "spare_delay: no arrival at $pin_name"
}

proc endpoint_through {pin_name} {
  set paths [find_timing_paths -through [get_pins $pin_name] -path_delay max -scenes slow]
  return [get_full_name [get_property [lindex $paths 0] endpoint]]
}

# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------
# One NAND2x1 in each of a few groups, the first group of every region and
# then the second. Its net is one
# of a register's data cone with a single load, whose driver and load stand
# within 1 um of the wanted distance from the group, and whose path has
# slack enough to show the delay unclipped.
set nands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+[0-9]*)_([0-9]+)_nand2$} [$inst getName] -> region group]} {
    lappend nands [list $region $group $inst]
  }
}
set nands [lsort -integer -index 1 [lsort -index 0 $nands]]

set chosen {}
foreach item $nands {
  if {[llength $chosen] >= $probes} break
  lassign $item region group nand
  set place [centre $nand]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[string match spare_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    set driver_inst [$driver getInst]
    set load_inst [$load getInst]
    if {[[$driver_inst getMaster] isBlock] || [[$load_inst getMaster] isBlock]} continue
    if {[string match spare_* [$driver_inst getName]] || [string match ICG* [[$load_inst getMaster] getName]]} continue
    if {abs([manhattan [centre $driver_inst] $place] - $distance) > 1} continue
    if {abs([manhattan [centre $load_inst] $place] - $distance) > 1} continue
    set load_name [$load_inst getName]/[[$load getMTerm] getName]
    set slack [setup_slack_through $load_name]
    if {$slack eq "" || $slack < 50 || $slack > 400} continue
    lappend chosen [list $region $group $nand $net $load $load_name $slack [endpoint_through $load_name] \
      [arrival_at $load_name]]
    break
  }
}
if {[llength $chosen] < $probes} {
  error "spare_delay: found [llength $chosen] probes, $probes wanted"
}

# ----------------------------------------------------------------------------
# Spares in series
# ----------------------------------------------------------------------------
# Input A takes the path's net, B the group's TIEHI, and the output drives
# the old load, so the NAND2 inverts the path as a fix's merging gate would.
remove_fillers
global_route -start_incremental
set touched {}
foreach probe $chosen {
  lassign $probe region group nand net load load_name slack endpoint arrival
  set prefix spare_${region}_${group}
  set low [$block findNet ${prefix}_low]
  $low setDoNotTouch 0
  $nand setDoNotTouch 0
  set tiehi [$block findInst ${prefix}_tiehi]
  $tiehi setDoNotTouch 0

  set high [odb::dbNet_create $block ${prefix}_probe_high]
  [$tiehi findITerm H] connect $high
  [$nand findITerm B] disconnect
  [$nand findITerm B] connect $high

  [$nand findITerm A] disconnect
  [$nand findITerm A] connect $net

  set out [odb::dbNet_create $block ${prefix}_probe_out]
  $load disconnect
  $load connect $out
  [$nand findITerm Y] connect $out

  foreach changed [list $net $low] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
}
global_route -end_incremental
detailed_route -verbose 0
if {![design_is_routed]} {
  error "spare_delay: the probes left unrouted nets"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPARE_DELAY_SPEF)
read_spef $::env(SPARE_DELAY_SPEF)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts $report "Spare NAND2x1 in series, from a group about $distance um away, at the slow corner. The"
puts $report "delay is the arrival at the old load's pin, the slack that of the worst path through it."
puts $report ""
puts $report [format "%-14s %-44s %7s %7s %7s %7s  %s" group load "from um" "delay" "before" "after" "endpoint"]
set delays {}
set losses {}
foreach probe $chosen {
  lassign $probe region group nand net load load_name before endpoint arrival
  set delay [expr {[arrival_at $load_name] - $arrival}]
  set after [setup_slack_through $load_name]
  set endpoint_after [endpoint_through $load_name]
  set driver_inst [[$net getFirstOutput] getInst]
  lappend delays $delay
  lappend losses [expr {$before - $after}]
  puts $report [format "%-14s %-44s %7.1f %7.1f %7.1f %7.1f  %s" ${region}_$group $load_name \
    [manhattan [centre $driver_inst] [centre $nand]] $delay $before $after \
    [expr {$endpoint eq $endpoint_after ? $endpoint : "$endpoint, then $endpoint_after"}]]
}
set delays [lsort -real $delays]
set losses [lsort -real $losses]
set middle [expr {[llength $delays] / 2}]
puts $report ""
puts $report [format "delay:      least %.1f ps, median %.1f ps, most %.1f ps" [lindex $delays 0] [lindex $delays $middle] [lindex $delays end]]
puts $report [format "slack lost: least %.1f ps, median %.1f ps, most %.1f ps" [lindex $losses 0] [lindex $losses $middle] [lindex $losses end]]
close $report
