# ============================================================================
# clock_trunk_path.tcl
# Places of the clock trunk's buffers
# ============================================================================

# A point that falls inside a fence or a macro is moved to the nearest edge
# of that box, and legalization takes it from there.
proc clear_of_obstacles {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes $box
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach box $boxes {
    set lx [expr {double([$box xMin]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
    set moves [list [list [expr {$x - $lx}] [expr {$lx - 1}] $y] [list [expr {$ux - $x}] [expr {$ux + 1}] $y] \
      [list [expr {$y - $ly}] $x [expr {$ly - 1}]] [list [expr {$uy - $y}] $x [expr {$uy + 1}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# The trunk leaves the pin eastward along the lowest row and turns north at
# the core's centre line, so that it passes clear of the state-file fence.
# Stage 0 stands at the pin and the last stage at the centre. The answer is
# the length, the centre and one point per stage.
proc clock_trunk_path {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set port [$block findBTerm $::env(CLOCK_TRUNK_PORT)]
  set pin_box [$port getBBox]
  set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]

  set core [$block getCoreArea]
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set start_y [expr {double([$core yMin]) / $dbu + $row_height / 2}]
  set centre_x [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
  set centre_y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]

  set east_length  [expr {abs($centre_x - $pin_x)}]
  set north_length [expr {$centre_y - $start_y}]
  set length [expr {$east_length + $north_length}]
  set stages [expr {int(ceil($length / $::env(CLOCK_TRUNK_SPACING)))}]

  set points {}
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$stage * $length / $stages}]
    if {$along <= $east_length} {
      set x [expr {$pin_x + ($centre_x > $pin_x ? $along : -$along)}]
      set y $start_y
    } else {
      set x $centre_x
      set y [expr {$start_y + $along - $east_length}]
    }
    lappend points [clear_of_obstacles $x $y]
  }
  return [list $length $centre_x $centre_y $points]
}
