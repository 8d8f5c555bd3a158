# ============================================================================
# outline.tcl
# Die and core of frg_slice from the synthesized area
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------
# Every DFFHQN flop becomes its SDFH twin after the floorplan, so it is
# counted at the twin's size here.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Core at the starting utilization, wider east-west
# ----------------------------------------------------------------------------
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]

set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_TARGET_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# The tile rows stand flush with the north and south core edges, and their
# SRAM pins on M4 fall on its tracks only where those edges lie on the M4
# pitch. Both edges are therefore kept on a common multiple of the row
# height and that pitch (2.16 um).
set m4_pitch [[[$db getTech] findLayer M4] getPitchY]
set step_dbu [$site getHeight]
while {$step_dbu % $m4_pitch} {
  incr step_dbu [$site getHeight]
}
set step [expr {double($step_dbu) / $dbu}]

set core_width  [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $step) * $step}]
set margin      [expr {ceil($::env(CORE_TARGET_MARGIN) / $step) * $step}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
