# ============================================================================
# clock_tree.tcl
# SRAM clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a leaf buffer of its own beside it, driven by the
# net that drives the nearest leaf of its own gated tile clock. It is then
# clocked at the depth of the registers that drive it, without the long
# wire that a shared leaf would need.
proc clock_leaves {net} {
  set leaves {}
  set is_leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set is_leaf 1
    } elseif {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    }
  }
  if {$is_leaf} {
    lappend leaves $net
  }
  return $leaves
}

set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
# The macro's clock pin is the heaviest leaf load. With the smallest tree
# buffer the SRAMs were clocked about 35 ps after the registers that drive
# them, which the 50 ps hold then paid for in buffers on every input, so the
# largest tree buffer drives it.
set master [$db findMaster [lindex $::env(CLOCK_TREE_BUFFERS) end]]
set index  0
foreach entry $::sram_clock_pins {
  lassign $entry iterm net_name
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest "NULL"
  set best_distance inf
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }
  set driver [[$nearest getFirstOutput] getInst]
  set parent $nearest
  if {[string match BUF* [[$driver getMaster] getName]]} {
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set parent [$input getNet]
      }
    }
  }

  set buffer [odb::dbInst_create $block $master "clock_sram_buffer_$index"]
  set net [odb::dbNet_create $block "clock_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts [format "Clock tree: %s/%s on %s from %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$parent getName]]
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 1
puts [format "Clock tree: before repair, setup WNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF" \
  [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach scene {slow fast} {
  puts [format "Clock tree: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# ----------------------------------------------------------------------------
# SRAM inputs
# ----------------------------------------------------------------------------
# The SRAM's 50 ps hold binds at both corners, and its buffers stand in the
# pair's channel. The longest run of buffers ahead of an input is counted.
set sram_inputs {}
set longest 0
set buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock]} continue
    lappend sram_inputs $pin
    set run 0
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      incr run
      set next "NULL"
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set next [[$input getNet] getFirstOutput]
        }
      }
      set driver $next
    }
    set longest [expr {max($longest, $run)}]
    incr buffers $run
  }
}
foreach scene {slow fast} {
  set ends [find_timing_paths -to $sram_inputs -path_delay min -scenes $scene -group_path_count 1]
  puts [format "Clock tree: SRAM inputs at %s, hold WNS %.1f ps" $scene [get_property [lindex $ends 0] slack]]
}
puts "Clock tree: [llength $sram_inputs] SRAM inputs, $buffers buffers ahead of them, at most $longest on one input"

write_def $::env(RESULTS_DIR)/4_cts.def
