# ============================================================================
# floorplan.tcl
# Tile macros, state-file fence and pins of frg_slice
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set core    [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Tile macros
# ----------------------------------------------------------------------------
# Tiles 0 to 3 form the north row and tiles 4 to 7 the south row, each
# flush with its core edge, with the row's east macro flush with the east
# edge. A macro west of its channel is flipped (MY) so that its pins face
# east, and one east of it is unflipped with its pins facing west.
#
# With one macro a tile, a row is two mirrored pairs, the drain's tile pairs
# (0 1, 2 3, 4 5, 6 7), and a pair's tiles share the channel between them.
# With two macros a tile, the I macro stands west and the Q macro east of a
# channel of the tile's own, and neighbouring tiles stand back to back
# across their macros' pinless edges.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] &&
      [regexp {g_tile\\?\[(\d+)\\?\].*u_macro(_[iq])?$} [$inst getName] -> tile half]} {
    dict set macros $tile[string map {_ ""} $half] $inst
  }
}
set split [dict exists $macros 0i]
set expected [expr {$split ? 16 : 8}]
if {[dict size $macros] != $expected} {
  error "floorplan: found [dict size $macros] tile macros, not $expected"
}

set macro_master [[dict get $macros [lindex [dict keys $macros] 0]] getMaster]
set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set channel      $::env(TILE_CHANNEL_WIDTH)
set halo_x       $::env(MACRO_ROWS_HALO_X)
set halo_y       $::env(MACRO_ROWS_HALO_Y)

# Width of the unit that repeats along a row, and the units in a row
set unit_width [expr {2 * $macro_width + $channel}]
set units      [expr {$split ? 4 : 2}]

dict for {key inst} $macros {
  regexp {^(\d+)([iq]?)$} $key -> tile half
  set row [expr {$tile / 4}]
  if {$split} {
    set unit [expr {$tile % 4}]
    set east [expr {$half eq "q"}]
  } else {
    set unit [expr {($tile % 4) / 2}]
    set east [expr {$tile % 2}]
  }

  set x [expr {$core_ux - ($units - $unit) * $unit_width + ($east ? $macro_width + $channel : 0)}]
  set y [expr {$row == 0 ? $core_uy - $macro_height : $core_ly}]
  set orientation [expr {$east ? "R0" : "MY"}]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  odb::dbBox_create $inst \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}
puts [format "Tile macros: %d of %s, channels %.2f um wide, rows %.2f um wide" \
  [dict size $macros] [$macro_master getName] $channel [expr {$units * $unit_width}]]

set tiles_lx [expr {$core_ux - $units * $unit_width}]
set south_uy [expr {$core_ly + $macro_height}]
set north_ly [expr {$core_uy - $macro_height}]

# ----------------------------------------------------------------------------
# State-file fence
# ----------------------------------------------------------------------------
# The state file is fenced in the middle band between the lanes, west of the
# tiles, at its synthesized area over the target utilization. Its flops are
# counted at their scan size, since they are swapped after the floorplan.
set state_file_insts {}
set state_file_area  0.0
foreach inst [$block getInsts] {
  if {[string match "u_state_file.*" [$inst getName]]} {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin_name]} {
      set master [$db findMaster $twin_name]
    }
    set state_file_area [expr {$state_file_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    lappend state_file_insts $inst
  }
}
if {![llength $state_file_insts]} {
  error "floorplan: no u_state_file instances"
}

set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The fence stands between the west band and the tile columns, centred at
# mid-height, as near square as that span allows.
set span_lx [expr {$core_lx + $::env(WEST_BAND_SHARE) * ($core_ux - $core_lx)}]
set span_ux [expr {$tiles_lx - 2 * $halo_x}]

set fence_area   [expr {$state_file_area / ($::env(STATE_FILE_UTILIZATION) / 100.0)}]
set fence_width  [expr {floor(min(sqrt($fence_area), $span_ux - $span_lx) / $site_width) * $site_width}]
set fence_height [expr {ceil($fence_area / $fence_width / $row_height) * $row_height}]

set center_x [expr {($span_lx + $span_ux) / 2}]
set center_y [expr {($core_ly + $core_uy) / 2}]
set fence_lx [expr {round(($center_x - $fence_width / 2 - $core_lx) / $site_width) * $site_width + $core_lx}]
set fence_ly [expr {round(($center_y - $fence_height / 2 - $core_ly) / $row_height) * $row_height + $core_ly}]
set fence_ux [expr {$fence_lx + $fence_width}]
set fence_uy [expr {$fence_ly + $fence_height}]

set region [odb::dbRegion_create $block state_file]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [expr {round($fence_lx * $dbu)}] [expr {round($fence_ly * $dbu)}] \
  [expr {round($fence_ux * $dbu)}] [expr {round($fence_uy * $dbu)}]
set group [odb::dbGroup_create $region state_file]
foreach inst $state_file_insts {
  $group addInst $inst
}

puts [format "State file: %d cells, %.1f um2, fence %.2f x %.2f um at (%.2f %.2f)" \
  [llength $state_file_insts] $state_file_area $fence_width $fence_height $fence_lx $fence_ly]

# ----------------------------------------------------------------------------
# Lane fences
# ----------------------------------------------------------------------------
# Lane l feeds tiles 4 l to 4 l + 3, so with two lanes lane 0 is fenced
# between the state file's mid-height and the north row, and lane 1 between
# the south row and that line. Each fence starts just east of the state file
# and is as long as its synthesized area over the target utilization needs.
# Left alone, the placer put lane 0 south of lane 1, across the other's
# tile buses.
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict lappend lanes $lane $inst
  }
}
if {[dict size $lanes] == 2} {
  set middle_y [expr {round(($fence_ly + $fence_uy) / 2 / $row_height) * $row_height}]
  set lane_gap $::env(LANE_FENCE_GAP)
  dict for {lane insts} $lanes {
    set lane_area 0.0
    foreach inst $insts {
      set master [$inst getMaster]
      if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin_name]} {
        set master [$db findMaster $twin_name]
      }
      set lane_area [expr {$lane_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }

    if {$lane == 0} {
      set lane_ly $middle_y
      set lane_uy [expr {floor(($north_ly - $halo_y - $core_ly) / $row_height) * $row_height + $core_ly}]
    } else {
      set lane_ly [expr {ceil(($south_uy + $halo_y - $core_ly) / $row_height) * $row_height + $core_ly}]
      set lane_uy $middle_y
    }
    set lane_lx [expr {$fence_ux + $lane_gap}]
    set lane_width [expr {$lane_area / ($::env(LANE_UTILIZATION) / 100.0) / ($lane_uy - $lane_ly)}]
    set lane_ux [expr {ceil(($lane_lx + $lane_width - $core_lx) / $site_width) * $site_width + $core_lx}]

    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region \
      [expr {round($lane_lx * $dbu)}] [expr {round($lane_ly * $dbu)}] \
      [expr {round($lane_ux * $dbu)}] [expr {round($lane_uy * $dbu)}]
    set group [odb::dbGroup_create $region lane_$lane]
    foreach inst $insts {
      $group addInst $inst
    }
    puts [format "Lane %d: %d cells, %.1f um2, fence %.2f x %.2f um at (%.2f %.2f)" \
      $lane [llength $insts] $lane_area [expr {$lane_ux - $lane_lx}] [expr {$lane_uy - $lane_ly}] $lane_lx $lane_ly]
  }
} elseif {[dict size $lanes] != 1} {
  error "floorplan: lane fences are planned for one or two lanes, found [dict size $lanes]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Ports by name in the order they take along an edge, from west to east or
# from south to north.
proc ports_matching {block patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

# Pins stand four tracks apart from a point of their edge onwards.
proc place_edge_pins {names layer edge start} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set pitch [expr {4.0 * [[[[ord::get_db] getTech] findLayer $layer] getPitch] / $dbu}]
  set die_ux [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set along $start
  foreach name $names {
    switch $edge {
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_ux $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
  return [expr {$along - $pitch}]
}

# South: clock and resets nearest the southwest corner, then APB and scan
set south [ports_matching $block {clk rst_n pclk presetn apb_* scan_en scan_in* scan_out*}]
set south_end [place_edge_pins $south M5 south $core_lx]

# West: visibility stream at mid-height
set west [ports_matching $block {s_axis_vis_*}]
set m4_spacing [expr {4.0 * [[[$db getTech] findLayer M4] getPitch] / $dbu}]
place_edge_pins $west M4 west [expr {$center_y - ([llength $west] - 1) * $m4_spacing / 2}]

# East: tile drain between the tile rows
set east [ports_matching $block {m_axis_tile_*}]
place_edge_pins $east M4 east [expr {($south_uy + $north_ly - ([llength $east] - 1) * $m4_spacing) / 2}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports with no side: $unplaced"
}
puts [format "Pins: %d south up to x = %.2f um, %d west, %d east" \
  [llength $south] $south_end [llength $west] [llength $east]]
