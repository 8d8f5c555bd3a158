# ============================================================================
# hold_buffers.tcl
# Hold buffers of the final layout by class and unit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(HOLD_LAYOUT)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HOLD_LAYOUT)/6_final.spef

# The flow's own constraints, with scan_en free, are those the repair saw.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

proc unit_of {name} {
  if {[regexp {^((?:g_\w+\[\d+\]\.)?u_\w+)} $name -> unit]} {
    return $unit
  }
  return top
}

# ----------------------------------------------------------------------------
# Crossing flops
# ----------------------------------------------------------------------------
# The crossing's flops are the cells that the constraints' max_delay and
# hold false-path exceptions name, and every synchronizer stage.
set written $::env(OBJECTS_DIR)/hold_buffers.sdc
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file

set crossing {}
foreach statement [split [string map [list "\\\n" " "] $text] "\n"] {
  if {![regexp {^set_max_delay|^set_false_path -hold} $statement]} continue
  foreach {-> name} [regexp -all -inline {get_cells \{([^\}]+)\}} $statement] {
    dict set crossing $name 1
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [string match {*_sync.stage*} [plain_name $inst]]} {
    dict set crossing [plain_name $inst] 1
  }
}
if {![dict size $crossing]} {
  error "hold_buffers: the constraints name no crossing flops"
}

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
# A flop's branch is the clock gate, or else the clock port, that its clock
# pin is reached from through the tree's buffers.
proc clock_branch {flop} {
  set iterm [$flop findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [plain_name $cell]
    }
    if {![is_buffer $cell]} break
    set net "NULL"
    foreach input [$cell getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Sinks of each buffer chain
# ----------------------------------------------------------------------------
# A chain is followed through buffers to the input pins that it drives. A
# pin of a logic gate stands for the endpoint of the worst hold path
# through it.
proc chain_sinks {inst} {
  global sinks_of
  if {[info exists sinks_of($inst)]} {
    return $sinks_of($inst)
  }
  set sinks {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend sinks {*}[chain_sinks $load]
      } else {
        lappend sinks [list pin $iterm]
      }
    }
  }
  set sinks_of($inst) $sinks
  return $sinks
}

proc endpoint_through {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] endpoint]
}

# Class and unit of one sink pin
proc sink_class {sink} {
  global crossing block
  lassign $sink kind object
  if {$kind eq "port"} {
    return [list functional ports ""]
  }
  set inst   [$object getInst]
  set master [$inst getMaster]
  set pin    [[$object getMTerm] getName]
  set name   [plain_name $inst]
  if {[$master isBlock]} {
    return [list sram [unit_of $name] ""]
  }
  if {[$master isSequential]} {
    if {$pin eq "SI"} {
      return [list scan [unit_of $name] $inst]
    }
    if {[dict exists $crossing $name]} {
      return [list crossing [unit_of $name] ""]
    }
    return [list functional [unit_of $name] ""]
  }

  # A logic gate: the endpoint of its worst hold path decides.
  set endpoint [endpoint_through $object]
  if {$endpoint eq ""} {
    return [list functional [unit_of $name] ""]
  }
  set full_name [get_full_name $endpoint]
  set slash [string last / $full_name]
  if {$slash < 0} {
    return [list functional ports ""]
  }
  set end_inst [$block findInst [string range $full_name 0 [expr {$slash - 1}]]]
  return [sink_class [list pin [$end_inst findITerm [string range $full_name [expr {$slash + 1}] end]]]]
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The tree stage's buffers are those of its DEF, and those of the routed
# netlist that it lacks come from the global route. The rest are the ECO's.
proc hold_names {path pattern} {
  set names {}
  set file [open $path]
  set text [read $file]
  close $file
  foreach {-> name} [regexp -all -inline $pattern $text] {
    dict set names $name 1
  }
  return $names
}

set tree_names   [hold_names $::env(HOLD_TREE_DEF) {\n\s*- (hold\d+) }]
set routed_names [hold_names $::env(HOLD_ROUTED_NETLIST) {\s(hold\d+) \(}]
proc stage_of {name} {
  global tree_names routed_names
  if {[dict exists $tree_names $name]} {
    return tree
  } elseif {[dict exists $routed_names $name]} {
    return route
  }
  return eco
}

# Inserted counts as each stage's log gives them
proc inserted {log} {
  if {![file exists $log]} {
    return "n/a"
  }
  set file [open $log]
  set text [read $file]
  close $file
  set total 0
  foreach {-> count} [regexp -all -inline {RSZ-0032\] Inserted (\d+) hold buffers} $text] {
    incr total $count
  }
  return $total
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
set classes {sram scan crossing functional}
set class_titles {sram "SRAM inputs" scan "Scan shift" crossing "Crossings" functional "Functional"}

set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend holds $inst
  }
}

# Shift links: the flop or port ahead of each scan input
proc shift_source {inst} {
  while {1} {
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
  }
}

set counts {}
set shared_stems 0
set mixed 0
set from_ports 0
set units {}
set link_counts {}
foreach inst $holds {
  set found {}
  foreach sink [chain_sinks $inst] {
    lassign [sink_class $sink] class unit flop
    if {![dict exists $found $class]} {
      dict set found $class [list $unit $flop]
    }
  }
  if {[dict size $found] > 1} {
    incr mixed
  }
  set class functional
  foreach candidate $classes {
    if {[dict exists $found $candidate]} {
      set class $candidate
      break
    }
  }
  lassign [expr {[dict exists $found $class] ? [dict get $found $class] : {top {}}}] unit flop

  # Functional buffers on paths from the input ports are counted apart.
  if {$class eq "functional"} {
    set ends [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min -group_path_count 1]
    if {[llength $ends] && [string first / [get_full_name [get_property [lindex $ends 0] startpoint]]] < 0} {
      incr from_ports
    }
  }

  # An SRAM input buffer ahead of both macros of a tile stands on the
  # shared stem, before the split.
  if {$class eq "sram"} {
    set reached {}
    foreach end [get_fanout -from [get_pins [$inst getName]/Y] -endpoints_only -flat] {
      set cell [get_cells -of_objects $end]
      set end_inst [$block findInst [get_full_name $cell]]
      if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
        dict set reached [$end_inst getName] 1
      }
    }
    if {[dict size $reached] > 1} {
      incr shared_stems
    }
  }

  set stage [stage_of [$inst getName]]
  dict incr counts $class
  dict incr counts $stage
  dict incr counts $stage,$class
  dict incr counts $unit,$class
  lassign [$inst getLocation] x y
  if {[dict exists $units $unit]} {
    lassign [dict get $units $unit] lx ly ux uy
    dict set units $unit [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($ux, $x)}] [expr {max($uy, $y)}]]
  } else {
    dict set units $unit [list $x $y $x $y]
  }

  # A shift link is counted by the clock branches and units of its ends.
  if {$class eq "scan"} {
    set source [shift_source $inst]
    if {$source eq "port"} {
      set link "from a scan port"
    } elseif {$source eq "" || ![[$source getMaster] isSequential]} {
      set link "from logic"
    } elseif {[clock_branch $source] eq [clock_branch $flop]} {
      set link "within one branch"
    } elseif {[unit_of [plain_name $source]] eq [unit_of [plain_name $flop]]} {
      set link "between branches, one unit"
    } else {
      set link "between units"
    }
    dict incr link_counts $link
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc count {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

set report [open $::env(HOLD_REPORT) w]
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match {FILLER*} [$inst getName]] && ![string match {TAP*} [$inst getName]] && ![$master isBlock]} {
    incr placed
  }
}
# The database is named from the project's root.
set database [file join $::env(HOLD_LAYOUT) 6_final.odb]
set root $::env(PROJECT_ROOT)
if {[string first $root/ $database] == 0} {
  set database [string range $database [expr {[string length $root] + 1}] end]
}
puts $report [format "Hold buffers: %d of %d placed cells (%.1f%%) in %s" \
  [llength $holds] $placed [expr {100.0 * [llength $holds] / $placed}] $database]
puts $report ""

set stages {tree route eco}
puts $report [format "%-12s %8s %8s %8s %8s" "Class" "Tree" "Route" "ECO" "Total"]
foreach class $classes {
  puts $report [format "%-12s %8d %8d %8d %8d" [dict get $class_titles $class] \
    {*}[lmap stage $stages {count $counts $stage,$class}] [count $counts $class]]
}
puts $report [format "%-12s %8d %8d %8d %8d" "Total" {*}[lmap stage $stages {count $counts $stage}] [llength $holds]]
puts $report ""
puts $report "Functional buffers on hold paths from input ports: $from_ports"
puts $report "Buffers that reach sinks of more than one class: $mixed, counted in the first of them above"
puts $report "SRAM input buffers ahead of more than one macro, on a stem before its split: $shared_stems"
puts $report ""

puts $report [format "%-22s %6s %6s %8s %10s %6s   %s" "Unit" "SRAM" "Scan" "Crossing" "Functional" "Total" "Region (um)"]
foreach unit [lsort [dict keys $units]] {
  set total 0
  set row {}
  foreach class $classes {
    set value [count $counts $unit,$class]
    lappend row $value
    incr total $value
  }
  lassign [dict get $units $unit] lx ly ux uy
  puts $report [format "%-22s %6d %6d %8d %10d %6d   %.1f-%.1f x %.1f-%.1f" $unit {*}$row $total \
    [expr {double($lx) / $dbu}] [expr {double($ux) / $dbu}] [expr {double($ly) / $dbu}] [expr {double($uy) / $dbu}]]
}
puts $report ""

puts $report [format "%-28s %8s" "Shift link" "Buffers"]
foreach link {"within one branch" "between branches, one unit" "between units" "from a scan port" "from logic"} {
  puts $report [format "%-28s %8d" $link [count $link_counts $link]]
}
puts $report ""

set logs $::env(LOG_DIR)
puts $report [format "%-14s %8s %9s" "Stage" "Inserted" "In layout"]
puts $report [format "%-14s %8s %9d" "Tree" [inserted $logs/4_1_cts.log] [count $counts tree]]
puts $report [format "%-14s %8s %9d" "Global route" [inserted $logs/5_1_grt.log] [count $counts route]]
puts $report [format "%-14s %8s %9d" "ECO" [inserted $logs/eco.log] [count $counts eco]]
close $report
