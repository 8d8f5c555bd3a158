# ============================================================================
# check_grid.tcl
# Macro legality and supply connection of the floorplan
# ============================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set faults {}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin is on its net, and each net's grid is one piece that
# reaches the macros' pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net grid: $message"
  }
}

# Every macro's M4 supply stripes are crossed by at least two M5 straps of
# each net, whose vias the macro grid adds.
set fewest {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set places {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
            [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
          dict set places [$wire xMin] 1
        }
      }
    }
    set straps [dict size $places]
    if {$straps < 2} {
      lappend faults "[$inst getName] is crossed by $straps M5 straps of $net"
    }
    if {$fewest eq "" || $straps < $fewest} {
      set fewest $straps
    }
  }
}

if {[llength $faults]} {
  error "check_grid: [llength $faults] faults: [join [lrange $faults 0 19] {; }]"
}
puts "Grid check: [llength $macros] macros legal, VDD and VSS connected, at least $fewest M5 straps of each net across every macro"

write_def $::env(RESULTS_DIR)/2_floorplan.def
