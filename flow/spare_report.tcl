# ============================================================================
# spare_report.tcl
# Spare groups of the final layout, checked by query
# ============================================================================

read_db $::env(SPARE_LAYOUT)/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults {}

proc fault {kind text} {
  lappend ::faults [format "FAIL  spare %s: %s" $kind $text]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_text {box} {
  lassign $box lx ly ux uy
  return "[um $lx] [um $ly] [um $ux] [um $uy]"
}

proc box_column {box} {
  lassign $box lx ly ux uy
  return [format "%7.3f %7.3f %7.3f %7.3f" [expr {double($lx) / $::dbu}] [expr {double($ly) / $::dbu}] \
    [expr {double($ux) / $::dbu}] [expr {double($uy) / $::dbu}]]
}

proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

proc inside {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx >= $blx && $aly >= $bly && $aux <= $bux && $auy <= $buy}]
}

proc bbox_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Settings from the environment, or else from the flow's own
set script_dir [file dirname [info script]]
proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  set file [open [file join $::script_dir config.mk]]
  set text [read $file]
  close $file
  if {![regexp -line "^(?:export\\s+)?$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    error "spare_report: no $name in the environment or the flow's settings"
  }

  # A setting of the build's own names the build's value
  while {[regexp {\$\(([A-Za-z_0-9]+)\)} $value whole inner]} {
    set value [string map [list $whole [setting $inner]] $value]
  }
  return $value
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Every group holds these cells, by role. The check keeps its own copy of
# the group, so that a change to the creation hook shows here as a fault.
set flavour _ASAP7_75t_L
set roles {
  flop0 SDFHx1   flop1 SDFHx1   gate ICGx1     tielo TIELOx1  inv0 INVx1     buf2 BUFx2
  tiehi TIEHIx1  inv1 INVx1     buf4 BUFx4     nand2 NAND2x1  nand2x2 NAND2x2
  nor0 NOR2x1    nor1 NOR2x1    nand3 NAND3x1  aoi22 AOI22x1  oai22 OAI22x1  xor2 XOR2x1
}

# Groups of the creation hook's plan, in its order
set plan_groups {}
set plan_counts [dict create]
set file [open $::env(SPARE_PLAN)]
gets $file
while {[gets $file line] >= 0} {
  if {[llength $line] < 7} continue
  lassign $line region group area window_x window_y group_x group_y
  lappend plan_groups [list $region $group $group_x $group_y]
  dict incr plan_counts $region
}
close $file

# Spares that a fix has used, with the tie cells that drive a used input,
# one name and cell a line
set used [dict create]
set used_list ""
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set used_list $::env(SPARE_USED)
  set file [open $used_list]
  while {[gets $file line] >= 0} {
    if {[string match "#*" [string trim $line]] || [llength $line] == 0} continue
    lassign $line name master
    dict set used $name $master
  }
  close $file
}

# Places recorded after the detailed placement
set recorded [dict create]
set file [open $::env(SPARE_PLACES)]
while {[gets $file line] >= 0} {
  if {[llength $line] < 5} continue
  lassign $line name master x y orient
  dict set recorded $name [list $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
}
close $file

# ----------------------------------------------------------------------------
# Obstacles and fences
# ----------------------------------------------------------------------------
set halos {}
set macros {}
set trunk {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [bbox_of $inst] lx ly ux uy
    lappend macros [list $lx $ly $ux $uy]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set lx [expr {$lx - [$halo xMin]}]
      set ly [expr {$ly - [$halo yMin]}]
      set ux [expr {$ux + [$halo xMax]}]
      set uy [expr {$uy + [$halo yMax]}]
    }
    lappend halos [list [$inst getName] [list $lx $ly $ux $uy]]
  } elseif {[string match clock_trunk_buffer_* [$inst getName]]} {
    lappend trunk [list [$inst getName] [bbox_of $inst]]
  }
}
set trunk_clearance [expr {1.0 * $dbu}]
set trunk_nearest [list inf "" ""]

# Fence regions of the database, by the plan's region names
set fences [dict create state state_file lane0 lane_0 lane1 lane_1]
set fence_boxes [dict create]
dict for {region name} $fences {
  set db_region [$block findRegion $name]
  if {$db_region eq "NULL"} {
    fault fence "no region $name in the database"
    continue
  }
  foreach box [$db_region getBoundaries] {
    dict lappend fence_boxes $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The tile channels are the gaps between macros of one row, numbered north
# row first and west to east, as the creation hook numbers them.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set channels {}
foreach side {north south} {
  set row {}
  foreach macro $macros {
    if {([lindex $macro 1] > $core_middle) == ($side eq "north")} {
      lappend row $macro
    }
  }
  set row [lsort -integer -index 0 $row]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    if {[lindex $east 0] > [lindex $west 2]} {
      lappend channels channel[llength $channels]
    }
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set report [open $::env(SPARE_REPORT) w]

# Files are named from the project's root
proc from_root {path} {
  set root [file normalize [file join $::script_dir ..]]
  if {[string first $root/ $path] == 0} {
    return [string range $path [expr {[string length $root] + 1}] end]
  }
  return $path
}
puts $report "Spare cells of [from_root [file join $::env(SPARE_LAYOUT) 6_final.odb]]"
puts $report ""

set makeup [dict create]
foreach {role cell} $roles {
  dict incr makeup $cell
}
set parts {}
dict for {cell count} $makeup {
  lappend parts "$count $cell"
}
puts $report "Each group holds [expr {[llength $roles] / 2}] cells: [join $parts {, }]."
puts $report ""
puts $report [format "%-9s %5s %5s %-16s %-31s %-15s %6s  %s" \
  region group cells masters "box (um)" "centre (um)" plan fence]

set spare_area 0
set spare_count 0
set used_rows {}
set group_boxes {}
set found_counts [dict create]
set planned_names [dict create]
foreach item $plan_groups {
  lassign $item region group plan_x plan_y
  set prefix spare_${region}_$group
  set fence [expr {[dict exists $fences $region] ? [dict get $fences $region] : "-"}]
  set fence_group [expr {$fence eq "-" ? "NULL" : [$block findGroup $fence]}]

  # Cells, masters, places and status
  set cells {}
  set missing {}
  set changed {}
  foreach {role cell} $roles {
    set name ${prefix}_$role
    dict set planned_names $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $role
      continue
    }
    dict set cells $role $inst
    set master [[$inst getMaster] getName]
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    incr spare_count
    if {$master ne "$cell$flavour"} {
      lappend changed "$role [string map [list $flavour {}] $master]"
      fault resized "$name is $master, planned $cell$flavour"
    }
    if {[dict exists $used $name] && [dict get $used $name] ne $master} {
      fault used "$name is $master, listed as [dict get $used $name]"
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    if {![dict exists $recorded $name]} {
      fault moved "$name has no recorded place"
    } else {
      lassign [dict get $recorded $name] record_master record_x record_y record_orient
      if {$x != $record_x || $y != $record_y || $orient ne $record_orient} {
        fault moved "$name at [um $x] [um $y] $orient, recorded at [um $record_x] [um $record_y] $record_orient"
      }
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fault status "$name is [$inst getPlacementStatus], not FIRM"
    }
  }
  if {[llength $missing]} {
    fault missing "$prefix has no [join $missing {, }]"
  }
  if {![dict size $cells]} {
    puts $report [format "%-9s %5d %5d" $region $group 0]
    continue
  }
  dict incr found_counts $region

  # Place against halos, trunk buffers and fences
  set box {}
  dict for {role inst} $cells {
    set cell_box [bbox_of $inst]
    set name [$inst getName]
    if {$box eq ""} {
      set box $cell_box
    } else {
      lassign $box lx ly ux uy
      lassign $cell_box clx cly cux cuy
      set box [list [expr {min($lx, $clx)}] [expr {min($ly, $cly)}] [expr {max($ux, $cux)}] [expr {max($uy, $cuy)}]]
    }
    foreach halo $halos {
      if {[overlaps $cell_box [lindex $halo 1]]} {
        fault halo "$name at [box_text $cell_box] is inside the halo of [lindex $halo 0]"
      }
    }
    lassign $cell_box clx cly cux cuy
    foreach buffer $trunk {
      lassign [lindex $buffer 1] tlx tly tux tuy
      set dx [expr {max($tlx - $cux, $clx - $tux, 0)}]
      set dy [expr {max($tly - $cuy, $cly - $tuy, 0)}]
      set gap [expr {hypot($dx, $dy)}]
      if {$gap < [lindex $trunk_nearest 0]} {
        set trunk_nearest [list $gap $name [lindex $buffer 0]]
      }
      if {$gap < $trunk_clearance} {
        fault trunk "$name is [format %.3f [expr {$gap / $dbu}]] um from [lindex $buffer 0]"
      }
    }
    if {$fence ne "-"} {
      set within 0
      foreach fence_box [dict get $fence_boxes $region] {
        if {[inside $cell_box $fence_box]} {
          set within 1
        }
      }
      if {!$within} {
        fault fence "$name at [box_text $cell_box] is outside region $fence"
      }
      if {$fence_group eq "NULL" || [$inst getGroup] ne $fence_group} {
        fault fence "$name is not a member of group $fence"
      }
    } else {
      dict for {other boxes} $fence_boxes {
        foreach fence_box $boxes {
          if {[overlaps $cell_box $fence_box]} {
            fault fence "$name of region $region overlaps region [dict get $fences $other]"
          }
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        fault fence "$name of region $region is a member of group [[$inst getGroup] getName]"
      }
    }
  }
  lappend group_boxes $prefix {*}$box

  # Inputs on the group's tie net, outputs open
  set tie_net "NULL"
  if {[dict exists $cells tielo]} {
    set tie_pin [[dict get $cells tielo] findITerm L]
    if {$tie_pin ne "NULL"} {
      set tie_net [$tie_pin getNet]
    }
  }
  if {$tie_net eq "NULL"} {
    fault tie "$prefix has no tie net on ${prefix}_tielo L"
  } else {
    foreach bterm [$tie_net getBTerms] {
      fault tie "tie net [$tie_net getName] of $prefix reaches port [$bterm getName]"
    }
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName] [[$iterm getMTerm] getName]"
      if {$iterm eq $tie_pin} continue
      if {![regexp "^${prefix}_(\\w+)$" [$inst getName] -> role] || ![dict exists $cells $role] \
          || ![$iterm isInputSignal]} {
        fault tie "tie net [$tie_net getName] of $prefix reaches $pin"
      }
    }
  }
  # A listed spare may leave its tie net and drive a load, but must no longer
  # have every input on the tie net. A listed tie cell must drive an input of
  # a listed spare, and a listed TIEHI nothing else.
  dict for {role inst} $cells {
    set listed [dict exists $used [$inst getName]]
    set inputs 0
    set tied 0
    set used_loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin "[$inst getName] [[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        incr inputs
        if {$net eq "NULL"} {
          fault input "$pin is open"
        } elseif {$net eq $tie_net} {
          incr tied
        } elseif {!$listed} {
          fault input "$pin is on net [$net getName], not its group's tie net"
        }
        continue
      }
      if {$net eq "NULL"} continue
      set loads {}
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        if {$listed && [$other isInputSignal] && [dict exists $used [[$other getInst] getName]]} {
          incr used_loads
        } elseif {$role ne "tielo"} {
          lappend loads "[[$other getInst] getName] [[$other getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads "port [$bterm getName]"
      }
      if {$role ni {tielo tiehi} && $listed} continue
      if {$role ne "tielo" && [llength $loads]} {
        fault load "$pin drives net [$net getName] to [join [lrange $loads 0 2] {, }][expr {[llength $loads] > 3 ? " and more" : ""}]"
      }
    }
    if {!$listed} continue
    if {$role in {tielo tiehi}} {
      if {!$used_loads} {
        fault used "[$inst getName] is listed, but drives no input of a listed spare"
      }
    } elseif {$inputs && $tied == $inputs} {
      fault used "[$inst getName] is listed, but all its inputs are on its group's tie net"
    }
    lappend used_rows [list [$inst getName] [$inst getMaster] [expr {$inputs - $tied}] $inputs]
  }

  set centre_x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  set centre_y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  set offset [expr {abs($centre_x / $dbu - $plan_x) + abs($centre_y / $dbu - $plan_y)}]
  set masters [expr {[llength $changed] ? [join $changed ,] : "planned"}]
  puts $report [format "%-9s %5d %5d %-16s %s %7.3f %7.3f %6.2f  %s" $region $group [dict size $cells] \
    $masters [box_column $box] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $offset $fence]
}

# Spares that the plan does not hold
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![dict exists $planned_names $name]} {
    fault unplanned "$name ([[$inst getMaster] getName]) is not in the plan"
    incr spare_count
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
dict for {name master} $used {
  if {![dict exists $planned_names $name]} {
    fault used "$name is listed, but is no spare of the plan"
  }
}
puts $report "The plan column is the Manhattan distance (um) from the planned group centre."

# ----------------------------------------------------------------------------
# Groups by region
# ----------------------------------------------------------------------------
set total_groups   [setting SPARE_GROUPS]
set fence_minimum  [setting SPARE_FENCE_MINIMUM]
set channel_minimum [setting SPARE_CHANNEL_MINIMUM]

set minimums [dict create]
foreach region [dict keys $fences] {
  dict set minimums $region $fence_minimum
}
foreach region $channels {
  dict set minimums $region $channel_minimum
}
set regions [dict keys $plan_counts]
foreach region [dict keys $minimums] {
  if {$region ni $regions} {
    lappend regions $region
  }
}

puts $report ""
puts $report [format "%-9s %7s %7s %7s" region planned found minimum]
set planned_total 0
set found_total 0
foreach region $regions {
  set planned [expr {[dict exists $plan_counts $region] ? [dict get $plan_counts $region] : 0}]
  set found [expr {[dict exists $found_counts $region] ? [dict get $found_counts $region] : 0}]
  set minimum [expr {[dict exists $minimums $region] ? [dict get $minimums $region] : 0}]
  incr planned_total $planned
  incr found_total $found
  puts $report [format "%-9s %7d %7d %7s" $region $planned $found [expr {$minimum ? $minimum : "-"}]]
  if {$found != $planned} {
    fault count "region $region has $found groups, $planned planned"
  }
  if {$planned < $minimum} {
    fault count "region $region is planned with $planned groups, fewer than $minimum"
  }
}
puts $report [format "%-9s %7d %7d" total $planned_total $found_total]
puts $report "SPARE_GROUPS is $total_groups, SPARE_FENCE_MINIMUM $fence_minimum, SPARE_CHANNEL_MINIMUM $channel_minimum."
if {$planned_total != $total_groups} {
  fault count "the plan holds $planned_total groups, SPARE_GROUPS is $total_groups"
}

# ----------------------------------------------------------------------------
# Distance to the nearest group
# ----------------------------------------------------------------------------
# A cell's distance to a group is Manhattan, from the cell's centre to the
# nearest point of the group's box.
proc nearest_group {x y boxes} {
  set best inf
  set nearest ""
  foreach {name lx ly ux uy} $boxes {
    set distance [expr {max($lx - $x, 0, $x - $ux) + max($ly - $y, 0, $y - $uy)}]
    if {$distance < $best} {
      set best $distance
      set nearest $name
    }
  }
  return [list $best $nearest]
}

set distance_limit [expr {20.0 * $dbu}]
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set standard_cells 0
set beyond 0
set worst [list -1 "" ""]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical || ![$inst isPlaced]} continue
  if {[string match spare_* [$inst getName]]} continue
  incr standard_cells
  lassign [bbox_of $inst] lx ly ux uy
  set x [expr {($lx + $ux) / 2.0}]
  set y [expr {($ly + $uy) / 2.0}]
  lassign [nearest_group $x $y $group_boxes] distance group
  if {$distance > $distance_limit} {
    incr beyond
  }
  if {$distance > [lindex $worst 0]} {
    set worst [list $distance $inst $group $x $y]
  }
}

puts $report ""
if {$standard_cells && [llength $group_boxes]} {
  lassign $worst distance inst group x y
  puts $report [format "Largest distance from a standard cell to its nearest group: %.3f um (%d cells)" \
    [expr {$distance / $dbu}] $standard_cells]
  puts $report [format "  cell %s (%s) at %s %s, group %s" [$inst getName] [[$inst getMaster] getName] \
    [um $x] [um $y] $group]
  if {$beyond} {
    fault distance [format "%d cells are farther than %.1f um from a group, worst %s at %.3f um from %s" \
      $beyond [expr {$distance_limit / $dbu}] [$inst getName] [expr {$distance / $dbu}] $group]
  }
} else {
  fault distance "no standard cells or no groups to measure"
}

if {[llength $trunk]} {
  lassign $trunk_nearest gap name buffer
  puts $report [format "Nearest spare to the clock trunk: %s, %.3f um from %s (%d buffers)" \
    $name [expr {$gap / $dbu}] $buffer [llength $trunk]]
} else {
  fault trunk "no clock trunk buffers in the database"
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $report [format "Spare cells: %d, %.1f um2, %.2f%% of the core (%.1f um2)" $spare_count \
  [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $core_area}] [expr {$core_area / $dbu / $dbu}]]

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------
if {$used_list ne ""} {
  puts $report ""
  puts $report "Used spares: [dict size $used] listed in [from_root $used_list]"
  puts $report ""
  puts $report [format "%-24s %-20s %s" spare cell "inputs off the tie net"]
  foreach row $used_rows {
    lassign $row name master off inputs
    puts $report [format "%-24s %-20s %d of %d" $name [$master getName] $off $inputs]
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts $report ""
foreach line $faults {
  puts $report $line
}
if {[llength $faults]} {
  puts $report "FAIL  spare cells: [llength $faults] faults"
} elseif {$used_list ne ""} {
  puts $report [format "PASS  spare cells: %d groups of %d cells in place, %d used as listed, the others tied and open,\
    within %.1f um" [llength $plan_groups] [expr {[llength $roles] / 2}] [dict size $used] [expr {$distance_limit / $dbu}]]
} else {
  puts $report [format "PASS  spare cells: %d groups of %d cells in place, tied and open, within %.1f um" \
    [llength $plan_groups] [expr {[llength $roles] / 2}] [expr {$distance_limit / $dbu}]]
}
close $report
