# ============================================================================
# views_region.tcl
# Region and bounding box of the state file
# ============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fence
# ----------------------------------------------------------------------------
set region [$block findRegion state_file]
if {$region eq "NULL"} {
  error "views_region: the layout has no state_file region"
}
set fences [$region getBoundaries]

# ----------------------------------------------------------------------------
# Cells and their bounding box
# ----------------------------------------------------------------------------
set count   0
set outside 0
set lx inf
set ly inf
set ux -inf
set uy -inf
foreach inst [$block getInsts] {
  if {![string match "u_state_file.*" [$inst getName]]} continue
  incr count
  set box [$inst getBBox]
  set lx [expr {min($lx, [$box xMin])}]
  set ly [expr {min($ly, [$box yMin])}]
  set ux [expr {max($ux, [$box xMax])}]
  set uy [expr {max($uy, [$box yMax])}]
  set inside 0
  foreach fence $fences {
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
        [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    incr outside
  }
}
if {!$count} {
  error "views_region: no u_state_file cells"
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set width     [expr {double($ux - $lx) / $dbu}]
set height    [expr {double($uy - $ly) / $dbu}]
set share     [expr {100.0 * $width * $height / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(STATE_FILE_REGION) w]
puts $report "State-file region of the ECO stage's layout, in um from the die's southwest corner"
puts $report ""
foreach fence $fences {
  puts $report [format "%-26s %.2f %.2f to %.2f %.2f" "fence" \
    [expr {double([$fence xMin]) / $dbu}] [expr {double([$fence yMin]) / $dbu}] \
    [expr {double([$fence xMax]) / $dbu}] [expr {double([$fence yMax]) / $dbu}]]
}
puts $report [format "%-26s %d, %d of them outside the fence" "cells" $count $outside]
puts $report [format "%-26s %.2f x %.2f um at %.2f %.2f" "bounding box" $width $height \
  [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]]
puts $report [format "%-26s %.1f%% (limit 15%%)" "share of the core" $share]
puts $report ""
close $report
