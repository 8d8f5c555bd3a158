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
# A spare flop is no register of any port while its clock pin is still on
# its own group's TIELO output. One that a fix has clocked is counted.
proc tied_spare {block inst} {
  if {![string match SDFH* [[$inst getMaster] getName]]
      || ![regexp {^spare_([a-z]+\d*_\d+)_[a-z0-9]+$} [$inst getName] -> group]} {
    return 0
  }
  set tie [$block findInst spare_${group}_tielo]
  set clock [$inst findITerm CLK]
  if {$tie eq "NULL" || ![string match TIELO* [[$tie getMaster] getName]] || $clock eq "NULL"} {
    return 0
  }
  set low [$tie findITerm L]
  return [expr {$low ne "NULL" && [$clock getNet] ne "NULL" && [$clock getNet] eq [$low getNet]}]
}

# Facet f's entry belongs to lane f / (8 / L), since each lane serves its
# own run of facets. L is the number of lane instances in the netlist.
set storage {}
set lane_registers {}
set outside_registers {}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[tied_spare $block $inst]} {
    incr spares
    continue
  }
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
if {!$lane_count || 8 % $lane_count || ![dict size $storage]} {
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
  return $cells
}

# A port whose cells or data pins are not found stops the run here, under
# the port's own name.
proc cells {label names} {
  set found [get_cells $names]
  if {![llength $found]} {
    error "state_file_ports: $label has no cells"
  }
  return $found
}

proc data_pins {label names} {
  set found [get_pins -of_objects [cells $label $names] -filter "lib_pin_name == D"]
  if {![llength $found]} {
    error "state_file_ports: $label has no data pins"
  }
  return $found
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every flop is a scan flop, and a field's output also feeds the next flop's
# SI pin in its chain. Each port is therefore bounded at both ends, so that
# chain links and the scan ports fall outside every row. A read port runs from
# its fields to the D pins of its own lane's registers. A lane's write port
# runs from that lane's registers to the D pins of its fields, and the re-seed
# port from the flops outside the lanes and the state file to the D pins of
# every field.
set ports {}
set all_facets {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set facets {}
  for {set facet [expr {$lane * $slot}]} {$facet < ($lane + 1) * $slot} {incr facet} {
    lappend facets $facet
  }
  lappend all_facets {*}$facets
  set registers [dict get $lane_registers $lane]
  set label "lane $lane phasor read"
  lappend ports [list $label [list -from [cells $label [fields $storage $facets {p0 p1 s2}]] \
    -to [data_pins $label $registers]]]
  set label "lane $lane coordinate read"
  lappend ports [list $label [list -from [cells $label [fields $storage $facets {u v du dv}]] \
    -to [data_pins $label $registers]]]
  set label "lane $lane phasor write"
  lappend ports [list $label [list -from [cells $label $registers] \
    -to [data_pins $label [fields $storage $facets {p0 p1}]]]]
  set label "lane $lane coordinate write"
  lappend ports [list $label [list -from [cells $label $registers] \
    -to [data_pins $label [fields $storage $facets {u v}]]]]
}
set label "re-seed write"
lappend ports [list $label [list -from [cells $label $outside_registers] \
  -to [data_pins $label [fields $storage $all_facets {p0 p1 s2 u v du dv}]]]]

# ----------------------------------------------------------------------------
# Slack at each corner
# ----------------------------------------------------------------------------
proc worst {selection delay scene} {
  set ends [find_timing_paths {*}$selection -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

set scenes $::env(CORNERS)
set heading [format %-26s port]
foreach scene $scenes {
  set corner [string map {slow SS fast FF} $scene]
  append heading [format " %10s %10s" "setup $corner" "hold $corner"]
}

set rows {}
set paths {setup {} hold {}}
set start_width 10
set missing 0
foreach port $ports {
  lassign $port label selection
  set row [format %-26s $label]
  foreach scene $scenes {
    set corner [string map {slow SS fast FF} $scene]
    foreach delay {max min} check {setup hold} {
      set found [worst $selection $delay $scene]
      if {![llength $found]} {
        incr missing
        append row [format " %10s" -]
        dict lappend paths $check [list $label $corner - -]
        continue
      }
      lassign $found slack startpoint endpoint
      append row [format " %10.1f" $slack]
      dict lappend paths $check [list $label $corner $startpoint $endpoint]
      set start_width [expr {max($start_width, [string length $startpoint])}]
    }
  }
  lappend rows $row
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(STATE_FILE_REPORT) w]
puts $report "State-file port slack in ps, functional mode, extracted parasitics of\
  [file tail $::env(RESULTS_DIR)]/6_final, $lane_count lane(s)"
puts $report ""
puts $report $heading
puts $report [join $rows \n]
puts $report ""
puts $report "Read ports end at the D pins of their lane's registers and write ports at the"
puts $report "D pins of their fields. Scan links (QN to SI) and the scan ports are in no row."
puts $report "$spares spare flops are left out, their clock on their group's tie net."
foreach check {setup hold} {
  puts $report ""
  puts $report "Worst $check path of each port"
  puts $report ""
  puts $report [format "%-26s %-6s %-*s %s" port corner $start_width startpoint endpoint]
  foreach path [dict get $paths $check] {
    lassign $path label corner startpoint endpoint
    puts $report [format "%-26s %-6s %-*s %s" $label $corner $start_width $startpoint $endpoint]
  }
}
close $report

if {$missing} {
  error "state_file_ports: $missing port, corner and check combinations have no timed path"
}
