# ============================================================================
# clock_tree.tcl
# SRAM clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins on the tile's gated clock
# ----------------------------------------------------------------------------
# Each SRAM clock pin of the ram64 build gets a buffer of its own beside it,
# driven by the tile's gated clock above the word gates. The macro reads and
# writes in different cycles, so it must not sit below any one word's gate,
# and the word gate and its leaf put the registers that drive the macro's
# data inputs one gate later than the macro.
set db     [ord::get_db]
set master [$db findMaster $::env(CLOCK_SRAM_BUFFER)]
set index  0
# A gate's output that only the macros loaded is a wrapper gate's
set wrapper_nets {}
foreach entry $::sram_clock_pins {
  set parent [$block findNet [lindex $entry 1]]
  set driver [$parent getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] &&
      [$parent getITermCount] == 1} {
    lappend wrapper_nets [$parent getName]
  }
}

set wrapper_gates [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry iterm net_name
  set parent [$block findNet $net_name]
  if {$net_name in $wrapper_nets} {
    dict lappend wrapper_gates [[$parent getFirstOutput] getInst] $iterm
  }

  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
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

# A wrapper gate that clocks a tile's two macros is a leaf of the tile's
# gated branch, some buffers below the tile gate. It is moved to the top of
# that branch, the net that the tile gate drives, so that the macros stand
# one gate later in the tree than a single macro does. Each macro clock pin
# loads about 25 fF, so each keeps its own buffer. Buffers of the branch
# left without a load are removed.
proc remove_unloaded {net} {
  while {[$net getITermCount] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} return
    set inst [$driver getInst]
    set upper [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}

set gate_master [$db findMaster $::env(CLOCK_SRAM_GATE)]
dict for {gate pins} $wrapper_gates {
  set clock_pin [$gate findITerm CLK]
  set leaf [$clock_pin getNet]
  set top $leaf
  set levels 0
  while {1} {
    set driver [$top getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
    set top [[$inst findITerm A] getNet]
    incr levels
  }
  $clock_pin disconnect
  $clock_pin connect $top
  remove_unloaded $leaf
  $gate swapMaster $gate_master

  # The placer put the gate among the tile's registers on its clock, so it
  # moves to the middle of its macros' clock pins, across the channel, and
  # the legalization after repair finds it a site there.
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $pins] - [$gate_master getWidth] / 2}]
  set y [expr {$sum_y / [llength $pins] - [$gate_master getHeight] / 2}]
  $gate setLocation $x $y
  puts [format "Clock tree: %s up %d levels to %s, sized to %s, at (%.1f %.1f) between %d macro clock buffers" \
    [$gate getName] $levels [$top getName] [$gate_master getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] \
    [llength $pins]]
}

# ----------------------------------------------------------------------------
# Input FIFO gates one level up
# ----------------------------------------------------------------------------
# The input FIFO's entries capture the visibility ports directly, and their
# hold against the ports' early arrival needs delay on every bit. Their gates
# take the clock one tree level higher, unless that level is the trunk, so
# that the entries capture earlier.
set entry_gates {}
foreach gate [$block getInsts] {
  if {[string match {u_vis_in.g_entry*u_gate.u_icg} [string map {\\ {}} [$gate getName]]]} {
    lappend entry_gates $gate
  }
}
set raised 0
foreach gate $entry_gates {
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
# Macro clock offset by tile
# ----------------------------------------------------------------------------
# The macros' 50 ps hold binds at both corners, so each tile's macros are
# clocked ahead of the registers that drive their inputs, which sit under
# the word gates. Where the tree puts the word gates and their leaves
# varies from tile to tile and run to run, so the offset, the earliest late
# arrival of those registers less the macro's, is measured here at FF for
# each tile. A tile under CLOCK_SRAM_OFFSET_MIN puts every other load of its
# gate behind a buffer of its own, which takes its registers one buffer
# later, about 13 ps at FF (CLOCK_TILE_BUFFER_PS), and halves its macros'
# hold buffers, or behind two where one would not reach the minimum. A tile
# over CLOCK_SRAM_OFFSET_MAX puts its macros' clock behind such a buffer,
# since an early macro widens the skew.
proc late_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

proc macro_offset {macro} {
  set own [late_arrival [get_pins [$macro getName]/clk] fast]
  set earliest inf
  foreach input [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
    if {[get_property $input is_clock]} continue
    foreach start [get_fanin -to $input -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      set cell [get_cells -of_objects $start]
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
      foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"] {
        set arrival [late_arrival $clock_pin fast]
        if {$arrival ne ""} {
          set earliest [expr {min($earliest, $arrival)}]
        }
      }
    }
  }
  if {$own eq "" || $earliest == inf} {
    error "clock_tree: no clock offset for [$macro getName]"
  }
  return [expr {$earliest - $own}]
}

# Moves the loads behind a new buffer on the net that they share
proc buffer_loads {net loads name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_TILE_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $load setDoNotTouch $kept
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

set macros_by_tile [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
    dict lappend macros_by_tile $tile $inst
  }
}
set later_registers 0
set later_macros 0
foreach gate [$block getInsts] {
  if {![regexp {^g_tile\[(\d+)\]\.u_tile\.u_clock_gate\.u_icg$} [string map {\\ {}} [$gate getName]] -> tile]} continue
  set output [[$gate findITerm GCLK] getNet]
  set macro_loads {}
  set other_loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match {clock_sram_buffer_*} [$load getName]] ||
        [string match {*u_sram.u_clock_gate.u_icg} [string map {\\ {}} [$load getName]]]} {
      lappend macro_loads $iterm
    } else {
      lappend other_loads $iterm
    }
  }
  set offset inf
  foreach macro [dict get $macros_by_tile $tile] {
    set offset [expr {min($offset, [macro_offset $macro])}]
  }
  set action "left as it is"
  if {$offset < $::env(CLOCK_SRAM_OFFSET_MIN) && [llength $other_loads]} {
    set levels [expr {$offset < $::env(CLOCK_SRAM_OFFSET_MIN) - $::env(CLOCK_TILE_BUFFER_PS) ? 2 : 1}]
    set net $output
    for {set level 0} {$level < $levels} {incr level} {
      buffer_loads $net $other_loads clock_tile_buffer_${tile}_$level
      set net [[lindex $other_loads 0] getNet]
    }
    set action "registers later by $levels [expr {$levels > 1 ? "buffers" : "buffer"}]"
    incr later_registers
  } elseif {$offset > $::env(CLOCK_SRAM_OFFSET_MAX) && [llength $macro_loads]} {
    buffer_loads $output $macro_loads clock_sram_delay_$tile
    set action "macros later by 1 buffer"
    incr later_macros
  }
  puts [format "Clock tree: tile %d macro offset %.1f ps at FF, %s" $tile $offset $action]
}
puts "Clock tree: $later_registers tiles with their registers and $later_macros with their macros later"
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
