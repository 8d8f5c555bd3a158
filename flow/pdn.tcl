# ============================================================================
# pdn.tcl
# Power grid of frg_slice from the rails to M9
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the flow's own
# drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 and M7 run north-south, M6 and M8 east-west. M7 joins M6 to the top
# mesh, and is kept narrow so that most M7 tracks stay free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8   -pitch 10.8 -offset 1.0

# The top mesh carries no signals, so M8 and M9 take 1.7 um straps at 5.4 um
# per VDD and VSS pair over the whole core, the widest that the 1 um spacing
# of wide straps allows. With two lanes, wider straps over the tile bands
# alone left VSS at 3.6%: the 16 um pads at x = 50, 100 and 200 um covered
# one VSS strap each, and the lanes' band had half the M8. Now every pad
# covers two or three straps of its net.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.35

# ----------------------------------------------------------------------------
# Tile rows
# ----------------------------------------------------------------------------
# With two 8.36 um macros a tile, the tile rows carry about 1.6 times the
# current of one 16.72 um macro a tile. Over the rows the M5 and M6 straps
# are then TILE_GRID_DENSITY times as dense, so that at least two M5 straps
# of each net cross every macro's M4 stripes, and so are the M7 straps that
# join them to the top mesh. The added straps fall between the core grid's,
# vertical ones over the tiles' span and horizontal ones over each row.
set density $::env(TILE_GRID_DENSITY)
if {$density > 1} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_lx [expr {double([$core xMin]) / $dbu}]
  set core_ly [expr {double([$core yMin]) / $dbu}]
  set core_ux [expr {double([$core xMax]) / $dbu}]
  set core_uy [expr {double([$core yMax]) / $dbu}]
  set tiles_lx $core_ux
  set south_uy $core_ly
  set north_ly $core_uy
  set centre_y [expr {($core_ly + $core_uy) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set tiles_lx [expr {min($tiles_lx, double([$box xMin]) / $dbu)}]
    if {[$box yMin] / $dbu > $centre_y} {
      set north_ly [expr {min($north_ly, double([$box yMin]) / $dbu)}]
    } else {
      set south_uy [expr {max($south_uy, double([$box yMax]) / $dbu)}]
    }
  }

  # Offset of the first added strap at or beyond a point, and their number
  # up to another, for straps of one pitch that start at one offset
  proc added_straps {first pitch from to} {
    set skip [expr {max(0, int(ceil(($from - $first) / $pitch)))}]
    set offset [expr {$first + $skip * $pitch}]
    set count [expr {int(floor(($to - $offset) / $pitch)) + 1}]
    return [list [format %.3f $offset] $count]
  }

  for {set step 1} {$step < $density} {incr step} {
    set shift [expr {5.4 * $step / $density}]
    lassign [added_straps [expr {0.3 + $shift}] 5.4 [expr {$tiles_lx - $core_lx}] [expr {$core_ux - $core_lx}]] offset count
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps $count
    puts "Grid: $count added M5 straps of each net from $offset um"

    foreach {from to} [list 0 [expr {$south_uy - $core_ly}] [expr {$north_ly - $core_ly}] [expr {$core_uy - $core_ly}]] {
      lassign [added_straps [expr {0.513 + $shift}] 5.4 $from $to] offset count
      add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $offset -number_of_straps $count
      puts "Grid: $count added M6 straps of each net from $offset um"
    }

    set shift [expr {10.8 * $step / $density}]
    lassign [added_straps [expr {1.0 + $shift}] 10.8 [expr {$tiles_lx - $core_lx}] [expr {$core_ux - $core_lx}]] offset count
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset $offset -number_of_straps $count
    puts "Grid: $count added M7 straps of each net from $offset um"
  }
}

# Vias above M6 take the cut pitches of the kit's spacing rules for V6 to V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The core's M5 straps cross each macro's M4 supply stripes and are joined
# to them here.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACRO) -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}
