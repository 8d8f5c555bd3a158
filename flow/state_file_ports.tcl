# ============================================================================
# state_file_ports.tcl
# Slack of the state file's read and write ports
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# The ports are functional, so they are timed in the functional mode.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Storage flops and lanes
# ----------------------------------------------------------------------------
# Facet f's entry belongs to lane f / (8 / L), since each lane serves its
# own run of facets. L is the number of lane instances in the netlist.
set storage {}
set lane_registers {}
set outside_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_state_file\.g_facet\[(\d+)\]\.(p0|p1|s2|u|v|du|dv)_q} $name -> facet field]} {
    dict lappend storage $facet,$field [$inst getName]
  } elseif {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
    dict lappend lane_registers $lane [$inst getName]
  } elseif {![string match u_state_file.* $name]} {
    lappend outside_registers [$inst getName]
  }
}
set lane_count [dict size $lane_registers]
if {!$lane_count || ![dict size $storage]} {
  error "state_file_ports: found $lane_count lanes and [dict size $storage] storage fields"
}
set slot [expr {8 / $lane_count}]

proc fields {storage facets names} {
  set cells {}
  foreach facet $facets {
    foreach name $names {
      if {[dict exists $storage $facet,$name]} {
        lappend cells {*}[dict get $storage $facet,$name]
      }
    }
  }
  return [get_cells $cells]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# A read port is every path that starts at its fields. A lane's write port is
# every path from that lane's registers to its fields, and the re-seed port
# every path from outside the lanes and the state file to any field.
set ports {}
set all_facets {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set facets {}
  for {set facet [expr {$lane * $slot}]} {$facet < ($lane + 1) * $slot} {incr facet} {
    lappend facets $facet
  }
  lappend all_facets {*}$facets
  set sources [get_cells [dict get $lane_registers $lane]]
  lappend ports [list "lane $lane phasor read"     [list -from [fields $storage $facets {p0 p1 s2}]]]
  lappend ports [list "lane $lane coordinate read" [list -from [fields $storage $facets {u v du dv}]]]
  lappend ports [list "lane $lane phasor write"    [list -from $sources -to [fields $storage $facets {p0 p1}]]]
  lappend ports [list "lane $lane coordinate write" [list -from $sources -to [fields $storage $facets {u v}]]]
}
lappend ports [list "re-seed write" [list -from [get_cells $outside_registers] \
  -to [fields $storage $all_facets {p0 p1 s2 u v du dv}]]]

# ----------------------------------------------------------------------------
# Slack at SS and FF
# ----------------------------------------------------------------------------
proc worst {selection delay scene} {
  set ends [find_timing_paths {*}$selection -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return [list "" ""]
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

set report [open $::env(STATE_FILE_REPORT) w]
puts $report "State-file port slack in ps, functional mode, extracted parasitics, $lane_count lane(s)"
puts $report ""
puts $report [format "%-26s %10s %10s %10s %10s" port "setup SS" "hold SS" "setup FF" "hold FF"]
set details {}
set missing 0
foreach port $ports {
  lassign $port label selection
  set row [list $label]
  foreach scene {slow fast} {
    foreach delay {max min} {
      lassign [worst $selection $delay $scene] slack endpoint
      if {$slack eq ""} {
        incr missing
        lappend row "-"
        continue
      }
      lappend row [format %.1f $slack]
      if {$scene eq "slow" && $delay eq "max"} {
        lappend details [format "%-26s worst setup at SS ends at %s" $label $endpoint]
      }
    }
  }
  lassign $row label setup_slow hold_slow setup_fast hold_fast
  puts $report [format "%-26s %10s %10s %10s %10s" $label $setup_slow $hold_slow $setup_fast $hold_fast]
}
puts $report ""
puts $report [join $details \n]
close $report

if {$missing} {
  error "state_file_ports: $missing port and corner pairs have no timed path"
}
