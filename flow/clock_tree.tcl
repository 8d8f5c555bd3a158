# ============================================================================
# clock_tree.tcl
# SRAM clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins on the tile's gated clock
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own beside it, driven by the tile's
# gated clock above the word gates. The macro reads and writes in different
# cycles, so it must not sit below any one word's gate, and the word gate
# and its leaf put the registers that drive the macro's data inputs one gate
# later than the macro.
set db     [ord::get_db]
set master [$db findMaster $::env(CLOCK_SRAM_BUFFER)]
set index  0
foreach entry $::sram_clock_pins {
  lassign $entry iterm net_name
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set parent [$block findNet $net_name]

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

# ----------------------------------------------------------------------------
# Input FIFO gates one level up
# ----------------------------------------------------------------------------
# The input FIFO's entries capture the visibility ports directly, and their
# hold against the ports' early arrival needs delay on every bit. Their gates
# take the clock one tree level higher, unless that level is the trunk, so
# that the entries capture earlier.
set raised 0
foreach gate [$block getInsts] {
  if {![string match {u_vis_in.g_entry*u_gate.u_icg} [string map {\\ {}} [$gate getName]]]} continue
  set gate_clock [$gate findITerm CLK]
  set leaf [$gate_clock getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set upper [[[$driver getInst] findITerm A] getNet]
  if {[$upper isDoNotTouch]} continue
  $gate_clock disconnect
  $gate_clock connect $upper
  if {[$leaf getITermCount] <= 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $leaf
  }
  incr raised
}
puts "Clock tree: $raised input FIFO gates one level up"

# ----------------------------------------------------------------------------
# Input port stems
# ----------------------------------------------------------------------------
# Every path from an input port passes the net between the port and its
# input buffer, so a hold buffer there delays the port's setup paths as well
# as the one path that needed it. These nets are kept from the repairs, which
# then put hold delay on the branches that need it.
set stems 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
  $net setDoNotTouch 1
  incr stems
}
puts "Clock tree: $stems input port stems kept from repair"
global_connect

# ----------------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains by branch and leaf
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl
estimate_parasitics -placement

report_clock_latency -digits 1
puts [format "Clock tree: before repair, setup WNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF" \
  [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------
# Hold is padded only at the ends under the margin, as in the ECO stage.
repair_timing_helper {*}[expr {[info exists ::env(TREE_HOLD_REPAIR_ARGS)] ? $::env(TREE_HOLD_REPAIR_ARGS) : ""}]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# A flop whose output gained a shift link has a new load on its functional
# paths, which are timed again here.
set linked [get_cells $::scan_new_links]
set worst inf
foreach path [find_timing_paths -from $linked -path_delay max -scenes slow -group_path_count 1] {
  set worst [expr {min($worst, [get_property $path slack])}]
}
puts [format "Scan: %d flops with a new shift link, worst setup slack from them %.1f ps at SS" \
  [llength $::scan_new_links] $worst]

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
