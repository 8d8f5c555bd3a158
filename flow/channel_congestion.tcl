# ============================================================================
# channel_congestion.tcl
# Global-route usage over the tile channels
# ============================================================================

read_db $::env(CONGESTION_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "channel_congestion: $::env(CONGESTION_DB) holds no global route"
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# A channel is the gap between neighbouring macros of one row, over the
# macros' height, numbered north row first and west to east.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channels {}
foreach side {north south} {
  set row {}
  foreach macro $macros {
    if {([lindex $macro 1] > $middle) == ($side eq "north")} {
      lappend row $macro
    }
  }
  set row [lsort -integer -index 0 $row]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    if {[lindex $east 0] > [lindex $west 2]} {
      lappend channels [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
    }
  }
}
if {![llength $channels]} {
  error "channel_congestion: no tile channels found"
}

# ----------------------------------------------------------------------------
# Usage by channel and layer
# ----------------------------------------------------------------------------
# Each GCell whose centre lies in a channel counts with its capacity and
# usage. The table gives the channel's usage over capacity on each layer,
# the fullest GCell and the GCells at 90% or more.
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {M2 M3 M4 M5 M6 M7}

set report [open $::env(CONGESTION_REPORT) w]
puts $report [format "Tile channel usage at global route, %s" [file tail $::env(CONGESTION_DB)]]
puts $report ""
puts $report [format "%-8s %-17s %-6s %6s %6s %6s %8s" channel "x (um)" layer used% peak% full% gcells]
set total_used [dict create]
set total_capacity [dict create]
set index 0
foreach channel $channels {
  lassign $channel lx ly ux uy
  foreach name $layers {
    set layer [$tech findLayer $name]
    set used 0.0
    set capacity 0.0
    set peak 0.0
    set full 0
    set cells 0
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
      set cx [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
      if {$cx < $lx || $cx > $ux} continue
      for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set cy [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]
        if {$cy < $ly || $cy > $uy} continue
        set cell_capacity [$grid getCapacity $layer $i $j]
        set cell_used [$grid getUsage $layer $i $j]
        set used [expr {$used + $cell_used}]
        set capacity [expr {$capacity + $cell_capacity}]
        incr cells
        if {$cell_capacity > 0} {
          set ratio [expr {$cell_used / $cell_capacity}]
          set peak [expr {max($peak, $ratio)}]
          if {$ratio >= 0.9} {
            incr full
          }
        }
      }
    }
    if {!$cells} {
      error "channel_congestion: channel $index covers no GCell"
    }
    if {![dict exists $total_used $name]} {
      dict set total_used $name 0.0
      dict set total_capacity $name 0.0
    }
    dict set total_used $name [expr {[dict get $total_used $name] + $used}]
    dict set total_capacity $name [expr {[dict get $total_capacity $name] + $capacity}]
    puts $report [format "%-8s %7.2f-%-9.2f %-6s %6.1f %6.1f %6.1f %8d" channel$index \
      [expr {double($lx) / $dbu}] [expr {double($ux) / $dbu}] $name \
      [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0.0}] [expr {100.0 * $peak}] \
      [expr {100.0 * $full / $cells}] $cells]
  }
  incr index
}
puts $report ""
puts $report "All channels, usage over capacity by layer:"
foreach name $layers {
  set capacity [dict get $total_capacity $name]
  puts $report [format "  %-4s %6.1f%%" $name [expr {$capacity > 0 ? 100.0 * [dict get $total_used $name] / $capacity : 0.0}]]
}
close $report
