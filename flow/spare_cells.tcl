# ============================================================================
# spare_cells.tcl
# Spare cell groups, one per window of each region
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc overlap_area {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  set width  [expr {min($aux, $bux) - max($alx, $blx)}]
  set height [expr {min($auy, $buy) - max($aly, $bly)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# ----------------------------------------------------------------------------
# Group
# ----------------------------------------------------------------------------
# Two abutting rows, flops and clock gate below, gates above. Every cell is
# LVT.
set flavour _ASAP7_75t_L
set group_rows {
  {flop0 SDFHx1 flop1 SDFHx1 gate ICGx1 tielo TIELOx1 inv0 INVx1 buf2 BUFx2}
  {tiehi TIEHIx1 inv1 INVx1 buf4 BUFx4 nand2 NAND2x1 nand2x2 NAND2x2 nor0 NOR2x1 nor1 NOR2x1
   nand3 NAND3x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1}
}

set row_widths {}
foreach cells $group_rows {
  set width 0.0
  foreach {role cell} $cells {
    set master [$db findMaster $cell$flavour]
    if {$master eq "NULL"} {
      error "spare_cells: no cell $cell$flavour"
    }
    set width [expr {$width + [to_um [$master getWidth]]}]
  }
  lappend row_widths $width
}
set group_width [tcl::mathfunc::max {*}$row_widths]

set rows       [$block getRows]
set site       [[lindex $rows 0] getSite]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The fences, the tile channels, and the open core around them: west of the
# state file, north and south of it up to the tiles, and east of the lanes
# between the tile rows.
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy

set fences [dict create]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  dict set fences [string map {_file "" _ ""} [$region getName]] [list [$region getName] [box_um $box]]
}
foreach name {state lane0 lane1} {
  if {![dict exists $fences $name]} {
    error "spare_cells: no fence for $name"
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [box_um [$inst getBBox]]
  }
}
set macros [lsort -real -index 0 $macros]
set centre_y [expr {($core_ly + $core_uy) / 2}]

set regions [dict create]
set channel 0
foreach side {north south} {
  set row_macros {}
  foreach macro $macros {
    lassign $macro lx ly ux uy
    if {($ly > $centre_y) == ($side eq "north")} {
      lappend row_macros $macro
    }
  }
  foreach west [lrange $row_macros 0 end-1] east [lrange $row_macros 1 end] {
    if {[lindex $east 0] - [lindex $west 2] < $group_width} continue
    dict set regions channel$channel [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
    incr channel
  }
}

set tiles_lx [lindex $macros 0 0]
set south_uy $core_ly
set north_ly $core_uy
foreach macro $macros {
  lassign $macro lx ly ux uy
  if {$ly > $centre_y} {
    set north_ly [expr {min($north_ly, $ly)}]
  } else {
    set south_uy [expr {max($south_uy, $uy)}]
  }
}
lassign [lindex [dict get $fences state] 1] state_lx state_ly state_ux state_uy
set lanes_ux [expr {max([lindex [dict get $fences lane0] 1 2], [lindex [dict get $fences lane1] 1 2])}]

dict set regions west  [list $core_lx $core_ly $state_lx $core_uy]
dict set regions north [list $state_lx $state_uy $tiles_lx $core_uy]
dict set regions south [list $state_lx $core_ly $tiles_lx $state_ly]
dict set regions east  [list $lanes_ux $south_uy $core_ux $north_ly]
dict for {name fence} $fences {
  dict set regions $name [lindex $fence 1]
}

# ----------------------------------------------------------------------------
# Groups by region
# ----------------------------------------------------------------------------
# Each region's share of the groups follows its area less the fences and
# macros inside it, with a floor for the fences and channels. Shares are
# rounded down and the rest goes to the largest remainders.
set total_groups $::env(SPARE_GROUPS)
set areas [dict create]
set total_area 0.0
dict for {name box} $regions {
  lassign $box lx ly ux uy
  set area [expr {($ux - $lx) * ($uy - $ly)}]
  if {![dict exists $fences $name]} {
    dict for {fence_name fence} $fences {
      set area [expr {$area - [overlap_area $box [lindex $fence 1]]}]
    }
  }
  foreach macro $macros {
    set area [expr {$area - [overlap_area $box $macro]}]
  }
  dict set areas $name $area
  set total_area [expr {$total_area + $area}]
}

# A region whose share falls below its floor takes the floor, and the
# other regions share the rest of the groups by area.
set floors [dict create]
dict for {name area} $areas {
  if {[dict exists $fences $name]} {
    dict set floors $name $::env(SPARE_FENCE_MINIMUM)
  } elseif {[string match channel* $name]} {
    dict set floors $name $::env(SPARE_CHANNEL_MINIMUM)
  } else {
    dict set floors $name 0
  }
}
set pinned [dict create]
while {1} {
  set free_groups $total_groups
  set free_area 0.0
  dict for {name area} $areas {
    if {[dict exists $pinned $name]} {
      set free_groups [expr {$free_groups - [dict get $pinned $name]}]
    } else {
      set free_area [expr {$free_area + $area}]
    }
  }
  set changed 0
  dict for {name area} $areas {
    if {[dict exists $pinned $name]} continue
    if {$free_groups * $area / $free_area < [dict get $floors $name]} {
      dict set pinned $name [dict get $floors $name]
      set changed 1
    }
  }
  if {!$changed} break
}

set counts [dict create]
set remainders {}
set placed 0
dict for {name area} $areas {
  if {[dict exists $pinned $name]} {
    set share [dict get $pinned $name]
  } else {
    set share [expr {$free_groups * $area / $free_area}]
  }
  set count [expr {int($share)}]
  dict set counts $name $count
  incr placed $count
  lappend remainders [list $name [expr {$share - $count}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$placed >= $total_groups} break
  dict incr counts [lindex $item 0]
  incr placed
}
if {$placed != $total_groups} {
  error "spare_cells: the floors take $placed groups, more than $total_groups"
}

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
# A region's groups stand in lines across its shorter span or its longer
# one, whichever leaves the smaller distance from a window's corner to its
# centre. Lines with more windows are made deeper, so that every window has
# the same half-perimeter.
proc windows {box count} {
  lassign $box lx ly ux uy
  set best {}
  foreach axis {x y} {
    if {$axis eq "x"} {
      set along [expr {$ux - $lx}]
      set across [expr {$uy - $ly}]
    } else {
      set along [expr {$uy - $ly}]
      set across [expr {$ux - $lx}]
    }
    for {set lines 1} {$lines <= $count} {incr lines} {
      set base [expr {$count / $lines}]
      set extra [expr {$count % $lines}]
      set per_line {}
      for {set line 0} {$line < $lines} {incr line} {
        lappend per_line [expr {$base + ($line < $extra)}]
      }
      set sum 0.0
      foreach number $per_line {
        set sum [expr {$sum + $along / $number}]
      }
      set perimeter [expr {($across + $sum) / $lines}]
      set depths {}
      foreach number $per_line {
        lappend depths [expr {$perimeter - $along / $number}]
      }
      if {[tcl::mathfunc::min {*}$depths] <= 0} continue
      if {$best eq "" || $perimeter < [lindex $best 0] - 1e-9} {
        set best [list $perimeter $axis $per_line $depths]
      }
    }
  }

  lassign $best perimeter axis per_line depths
  set centres {}
  set offset 0.0
  foreach number $per_line depth $depths {
    if {$axis eq "x"} {
      set step [expr {($ux - $lx) / $number}]
    } else {
      set step [expr {($uy - $ly) / $number}]
    }
    for {set index 0} {$index < $number} {incr index} {
      set a [expr {($index + 0.5) * $step}]
      set b [expr {$offset + $depth / 2}]
      if {$axis eq "x"} {
        lappend centres [list [expr {$lx + $a}] [expr {$ly + $b}] $step $depth]
      } else {
        lappend centres [list [expr {$lx + $b}] [expr {$ly + $a}] $depth $step]
      }
    }
    set offset [expr {$offset + $depth}]
  }
  return $centres
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Rows by height, each with its spans and orientation.
set row_spans [dict create]
foreach row $rows {
  lassign [box_um [$row getBBox]] lx ly ux uy
  dict lappend row_spans [format %.3f $ly] [list $lx $ux [$row getOrient]]
}
set row_bottoms [lsort -real [dict keys $row_spans]]

# Fixed cells already on the rows (taps), kept as spans by row
set taken [dict create]
proc take {box} {
  global taken row_height
  lassign $box lx ly ux uy
  for {set y $ly} {$y < $uy - 1e-6} {set y [expr {$y + $row_height}]} {
    dict lappend taken [format %.3f $y] [list $lx $ux]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  take [box_um [$inst getBBox]]
}

# A group keeps clear of every signal pin and of the trunk's buffers, which
# the clock-tree stage will place on this path.
source [file join [file dirname [info script]] clock_trunk_path.tcl]
set keepouts {}
set margin $::env(SPARE_PIN_KEEPOUT)
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [box_um [$bterm getBBox]] lx ly ux uy
  lappend keepouts [list [expr {$lx - $margin}] [expr {$ly - $margin}] [expr {$ux + $margin}] [expr {$uy + $margin}]]
}
set margin $::env(SPARE_TRUNK_KEEPOUT)
foreach point [lindex [clock_trunk_path] 3] {
  lassign $point x y
  lappend keepouts [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
}

proc span_free {y lx ux} {
  global row_spans taken
  set key [format %.3f $y]
  if {![dict exists $row_spans $key]} {
    return 0
  }
  set inside 0
  foreach span [dict get $row_spans $key] {
    if {$lx >= [lindex $span 0] - 1e-6 && $ux <= [lindex $span 1] + 1e-6} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $key]} {
    foreach span [dict get $taken $key] {
      if {$lx < [lindex $span 1] - 1e-6 && $ux > [lindex $span 0] + 1e-6} {
        return 0
      }
    }
  }
  return 1
}

# The lower-left corner of the free spot nearest a point, inside the
# region's box and outside every other region's fence
proc free_spot {name box cx cy} {
  global row_bottoms row_widths group_width row_height site_width core_lx fences keepouts
  set height [expr {[llength $row_widths] * $row_height}]
  lassign $box blx bly bux buy
  set best {}
  foreach bottom $row_bottoms {
    set gy [expr {$bottom + $height / 2}]
    if {$best ne "" && abs($gy - $cy) >= [lindex $best 0]} continue
    if {$bottom < $bly - 1e-6 || $bottom + $height > $buy + 1e-6} continue
    set first [expr {round(($cx - $group_width / 2 - $core_lx) / $site_width)}]
    for {set step 0} {$step < 400} {incr step} {
      foreach sites [list [expr {$first + $step}] [expr {$first - $step}]] {
        set lx [expr {$core_lx + $sites * $site_width}]
        set ux [expr {$lx + $group_width}]
        set cost [expr {abs($lx + $group_width / 2 - $cx) + abs($gy - $cy)}]
        if {$best ne "" && $cost >= [lindex $best 0]} continue
        if {$lx < $blx - 1e-6 || $ux > $bux + 1e-6} continue
        set group_box [list $lx $bottom $ux [expr {$bottom + $height}]]
        set clear 1
        dict for {fence_name fence} $fences {
          if {$fence_name ne $name && [overlap_area $group_box [lindex $fence 1]] > 0} {
            set clear 0
          }
        }
        foreach keepout $keepouts {
          if {[overlap_area $group_box $keepout] > 0} {
            set clear 0
          }
        }
        for {set line 0} {$clear && $line < [llength $row_widths]} {incr line} {
          set y [expr {$bottom + $line * $row_height}]
          set clear [span_free $y $lx [expr {$lx + [lindex $row_widths $line]}]]
        }
        if {$clear} {
          set best [list $cost $lx $bottom]
        }
      }
    }
  }
  if {$best eq ""} {
    error "spare_cells: no free spot for a group of $name near ($cx $cy)"
  }
  return [lrange $best 1 2]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Every input is tied low through the group's own TIELO, and every output
# is left open. The gates and tie cells are dont_touch, so that no repair
# sizes or removes them. The flops and the clock gate are not, because the
# tree builder stops at a dont_touch register. Every cell is fixed where it
# is made and the placed cells are legalized around it.
set plan [open $::env(RESULTS_DIR)/3_3_spare_groups.txt w]
puts $plan [format "%-10s %5s %6s %9s %9s %8s %8s" region group area window_x window_y group_x group_y]
set made 0
dict for {name box} $regions {
  set count [dict get $counts $name]
  set group 0
  set largest {0 0}
  foreach window [windows $box $count] {
    lassign $window cx cy window_width window_height
    set largest [list [expr {max([lindex $largest 0], $window_width)}] [expr {max([lindex $largest 1], $window_height)}]]
    lassign [free_spot $name $box $cx $cy] lx bottom

    set prefix spare_${name}_${group}
    set low [odb::dbNet_create $block ${prefix}_low]
    set line 0
    foreach cells $group_rows {
      set y [expr {$bottom + $line * $row_height}]
      foreach span [dict get $row_spans [format %.3f $y]] {
        if {$lx >= [lindex $span 0] - 1e-6 && $lx <= [lindex $span 1]} {
          set orient [lindex $span 2]
        }
      }
      set x $lx
      foreach {role cell} $cells {
        set master [$db findMaster $cell$flavour]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} continue
          if {[$iterm isInputSignal] || $role eq "tielo"} {
            $iterm connect $low
          }
        }
        if {![$master isSequential] && ![string match ICG* $cell]} {
          $inst setDoNotTouch 1
        }
        if {[dict exists $fences $name]} {
          [$block findGroup [lindex [dict get $fences $name] 0]] addInst $inst
        }
        set x [expr {$x + [to_um [$master getWidth]]}]
        incr made
      }
      take [list $lx $y [expr {$lx + [lindex $row_widths $line]}] [expr {$y + $row_height}]]
      incr line
    }
    $low setDoNotTouch 1
    puts $plan [format "%-10s %5d %6.1f %9.2f %9.2f %8.2f %8.2f" $name $group \
      [expr {$window_width * $window_height}] $cx $cy [expr {$lx + $group_width / 2}] \
      [expr {$bottom + [llength $group_rows] * $row_height / 2}]]
    incr group
  }
  puts [format "Spare cells: %-9s %2d groups, %7.1f um2, windows up to %.1f x %.1f um" $name $count \
    [dict get $areas $name] {*}$largest]
}
close $plan
global_connect
puts "Spare cells: $made cells in $total_groups groups"
