# ============================================================================
# clock_trunk.tcl
# Clock trunk to the core centre, SRAM clocks set aside
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers that drive their inputs. Their clock pins leave the
# gated tile clocks here and are hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![get_property $pin is_clock]} continue
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock trunk: [llength $::sram_clock_pins] SRAM clock pins set aside"

# ----------------------------------------------------------------------------
# Trunk path
# ----------------------------------------------------------------------------
# The trunk leaves the pin eastward along the lowest row and turns north at
# the core's centre line, so that it passes clear of the state-file fence.
set port [$block findBTerm $::env(CLOCK_TRUNK_PORT)]
set root_net [$port getNet]
set pin_box [$port getBBox]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]

set core    [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set start_y [expr {double([$core yMin]) / $dbu + $row_height / 2}]
set centre_x [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set centre_y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]

set east_length  [expr {abs($centre_x - $pin_x)}]
set north_length [expr {$centre_y - $start_y}]
set length [expr {$east_length + $north_length}]
set stages [expr {int(ceil($length / $::env(CLOCK_TRUNK_SPACING)))}]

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

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------
# Stage 0 stands at the pin and the last stage at the centre, where it drives
# every load of the clock port.
set master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
foreach mterm [$master getMTerms] {
  switch [$mterm getIoType] {
    INPUT  { set input_pin  [$mterm getName] }
    OUTPUT { set output_pin [$mterm getName] }
  }
}

set loads [$root_net getITerms]
set net $root_net
set trunk_nets [list [$root_net getName]]
for {set stage 0} {$stage <= $stages} {incr stage} {
  set along [expr {$stage * $length / $stages}]
  if {$along <= $east_length} {
    set x [expr {$pin_x + ($centre_x > $pin_x ? $along : -$along)}]
    set y $start_y
  } else {
    set x $centre_x
    set y [expr {$start_y + $along - $east_length}]
  }
  lassign [clear_of_obstacles $x $y] x y
  set x [expr {min(max($x, $core_lx + $width / 2), $core_ux - $width / 2)}]

  set buffer [odb::dbInst_create $block $master "clock_trunk_buffer_$stage"]
  $buffer setLocation [expr {round(($x - $width / 2) * $dbu)}] [expr {round(($y - $height / 2) * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm $input_pin] connect $net

  set net [odb::dbNet_create $block "clock_trunk_$stage"]
  $net setSigType CLOCK
  [$buffer findITerm $output_pin] connect $net
  $buffer setDoNotTouch 1
  lappend trunk_nets [$net getName]
}
set tap_net $net
set trunk_nets [lrange $trunk_nets 0 end-1]

foreach iterm $loads {
  $iterm disconnect
  $iterm connect $tap_net
}
global_connect

puts [format "Clock trunk: %d buffers over %.1f um to (%.1f %.1f), %d loads at the centre" \
  [expr {$stages + 1}] $length $centre_x $centre_y [llength $loads]]

# The trunk keeps its buffers, and its nets are routed at twice the width
# and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
  [$block findNet $name] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Tree options
# ----------------------------------------------------------------------------
# The tree is built from the trunk's tap, which the builder takes as the
# clock's root since the trunk is kept, and balances the gated branches
# against the free ones within the skew bound.
set ::env(CTS_ARGS) [list -buf_list $::env(CLOCK_TREE_BUFFERS) -no_inverters \
  -max_skew $::env(CLOCK_TREE_MAX_SKEW) -sink_clustering_enable -balance_levels]
