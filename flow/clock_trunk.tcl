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
source [file join [file dirname [info script]] clock_trunk_path.tcl]

set port [$block findBTerm $::env(CLOCK_TRUNK_PORT)]
set root_net [$port getNet]
set core    [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
lassign [clock_trunk_path] length centre_x centre_y points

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
set stage 0
foreach point $points {
  lassign $point x y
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
  incr stage
}
set tap_net $net
set trunk_nets [lrange $trunk_nets 0 end-1]

foreach iterm $loads {
  $iterm disconnect
  $iterm connect $tap_net
}
global_connect

puts [format "Clock trunk: %d buffers over %.1f um to (%.1f %.1f), %d loads at the centre" \
  [llength $points] $length $centre_x $centre_y [llength $loads]]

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
# against the free ones within the skew bound. The skew bound and the leaf
# slew aim are the layout tool's own options, added by its hook.
set ::env(CTS_ARGS) [list -buf_list $::env(CLOCK_TREE_BUFFERS) -sink_clustering_enable -balance_levels]
source $::env(PROJECT_ROOT)/tools/tree_options.tcl
