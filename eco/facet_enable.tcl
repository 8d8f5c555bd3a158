# ============================================================================
# facet_enable.tcl
# Facet enable register patched into the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/6_final.odb ../eco/6_1_fill.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

set db      [ord::get_db]
set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set report  [open $::env(ENABLE_REPORT) w]

set hold_margin $::env(ECO_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Flop and gate names are those of synthesis; nets and gates between them
# are not, so every point is found from a named register.
# The database escapes brackets in names; queries use the plain names that
# the scan chain report and synthesis print.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc register {pattern} {
  set found {}
  dict for {name inst} $::by_name {
    if {[string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "facet enable: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "facet enable: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc output_of {pattern} {
  return [pin_net [register $pattern] QN]
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The net that a unit's cell drives into the cone of a pin, found by walking
# back through cells of other units until a cell of that unit is met
proc boundary_nets {net prefix seen_name} {
  upvar $seen_name seen
  set found {}
  if {[dict exists $seen [$net getName]]} {
    return $found
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $prefix* [$inst getName]]} {
      lappend found $net
    } elseif {![string match SDF* $master] && ![string match ICG* $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[boundary_nets [$input getNet] $prefix seen]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Copies of a net behind buffers, and the one driven nearest to a place
proc buffered_copies {net} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend copies {*}[buffered_copies [$output getNet]]
      }
    }
  }
  return $copies
}

proc nearest_copy {net place} {
  lassign $place x y
  set best $net
  set best_distance inf
  foreach copy [buffered_copies $net] {
    foreach iterm [$copy getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [centre [list [$iterm getInst]]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

# The pin that starts the scan path from a register output to the next scan
# input, directly or through hold buffers
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [scan_successor [$output getNet]] ne ""} {
          return $iterm
        }
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Named points
# ----------------------------------------------------------------------------
# Register outputs are QN, so most of them arrive inverted
set ready_n  [output_of {u_facet_table.ready_q$*}]
set sync_n   [output_of {u_facet_table.u_req_sync.stage2_q$*}]
set write_n  [output_of {u_apb.write_q$*}]
set reset_root [output_of {u_reset_sync.stage2_q$*}]
for {set bit 2} {$bit < 12} {incr bit} {
  set address_n($bit) [output_of "u_apb.addr_q\\\[$bit\\\]\$*"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set wdata_n($bit) [output_of "u_apb.wdata_q\\\[$bit\\\]\$*"]
  set read_flop($bit) [register "u_facet_table.rdata_q\\\[$bit\\\]\$*"]
}
set error_flop [register {u_facet_table.error_q$*}]
set reset [nearest_copy $reset_root [centre [list $read_flop(0) $error_flop]]]

# write_allowed reaches the error term of the facet table from the control
# unit, and no register holds it
set seen [dict create]
set allowed_nets [boundary_nets [pin_net $error_flop D] u_ctrl. seen]
if {[llength $allowed_nets] != 1} {
  error "facet enable: [llength $allowed_nets] nets from the control unit reach the error term"
}
set allowed [lindex $allowed_nets 0]

# The new flops take the free clock and the scan enable of the read
# data register beside them
set clock_leaf [pin_net $read_flop(0) CLK]

# The gate takes the net one level above that leaf, so that it stands in
# the place of a leaf buffer and its flops are clocked with the leaves
set leaf_buffer [[$clock_leaf getFirstOutput] getInst]
if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
  error "facet enable: [$clock_leaf getName] is not driven by a clock buffer"
}
set clock_branch [pin_net $leaf_buffer A]
set scan_enable [pin_net $read_flop(0) SE]

# ----------------------------------------------------------------------------
# New registers, as synthesis names them
# ----------------------------------------------------------------------------
set synth [open $::env(ENABLE_SYNTH_NETLIST)]
set synth_text [read $synth]
close $synth
set enable_names {}
foreach name [lsort -unique [regexp -all -inline {u_facet_table\.enable_q\[\d\]\$\S*} $synth_text]] {
  regexp {\[(\d)\]} $name -> bit
  set enable_name($bit) $name
  lappend enable_names $name
}
set gate_names [regexp -all -inline {u_facet_table\.u_enable_gate\.u_icg} $synth_text]
if {[llength $enable_names] != 8 || [llength $gate_names] != 1} {
  error "facet enable: the patched netlist has [llength $enable_names] ENABLE flops and [llength $gate_names] gates"
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------
set start_cells [lmap inst [$block getInsts] {$inst getName}]
set added {}

proc new_net {name} {
  set net [odb::dbNet_create $::block [db_name $name]]
  if {$net eq "NULL"} {
    error "facet enable: net $name exists"
  }
  return $net
}

# add_cell name master {pin net ...} group
proc add_cell {name master connections group} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "facet enable: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell [db_name $name]]
  if {$inst eq "NULL"} {
    error "facet enable: instance $name exists"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  dict lappend ::groups $group $inst
  return $inst
}

# Moves a register input onto a new net that the given gate drives
proc splice {flop pin} {
  set iterm [$flop findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set new [new_net "[plain_name $flop].eco_$pin"]
  $iterm connect $new
  return [list $old $new]
}

set groups [dict create]
set table u_facet_table.enable

# Access decode of word 0x014
set serve       [new_net $table.serve]
set a2_a4       [new_net $table.a2_a4]
set low_zero    [new_net $table.low_zero]
set high_zero   [new_net $table.high_zero]
set is_enable   [new_net $table.is_enable]
set access_n    [new_net $table.access_n]
set write_match [new_net $table.write_match]
set gate_enable [new_net $table.gate_enable]
set reset_n     [new_net $table.reset_n]
set clock       [new_net $table.clock]

add_cell $table.serve_and   NOR2x1_ASAP7_75t_L [list A $ready_n B $sync_n Y $serve] table
add_cell $table.a2_a4_and   NOR2x1_ASAP7_75t_L [list A $address_n(2) B $address_n(4) Y $a2_a4] table
add_cell $table.low_and     AND5x1_ASAP7_75t_L [list A $address_n(3) B $address_n(5) C $address_n(6) \
  D $address_n(7) E $address_n(8) Y $low_zero] table
add_cell $table.high_and    AND4x1_ASAP7_75t_L [list A $address_n(9) B $address_n(10) C $address_n(11) \
  D $a2_a4 Y $high_zero] table
add_cell $table.decode_and  AND2x2_ASAP7_75t_L [list A $low_zero B $high_zero Y $is_enable] table
add_cell $table.access_nand NAND2x1_ASAP7_75t_L [list A $serve B $is_enable Y $access_n] table
add_cell $table.write_nor   NOR2x1_ASAP7_75t_L [list A $access_n B $write_n Y $write_match] table

# Gate enable: an accepted write, or reset, which loads 0xFF
add_cell $table.gate_ao     AO21x1_ASAP7_75t_L [list A1 $write_match A2 $allowed B $reset Y $gate_enable] table
add_cell $table.reset_inv   INVx1_ASAP7_75t_L [list A $reset Y $reset_n] table
add_cell u_facet_table.u_enable_gate.u_icg ICGx1_ASAP7_75t_L [list CLK $clock_branch ENA $gate_enable \
  SE $scan_enable GCLK $clock] table

# Registers: data is the write data, or ones in reset
for {set bit 0} {$bit < 8} {incr bit} {
  set data [new_net $table.data\[$bit\]]
  set enable_n($bit) [new_net $table.q_n\[$bit\]]
  add_cell $table.data_nand\[$bit\] NAND2x1_ASAP7_75t_L [list A $wdata_n($bit) B $reset_n Y $data] table
  set flop($bit) [add_cell $enable_name($bit) SDFHx1_ASAP7_75t_L [list CLK $clock D $data \
    SE $scan_enable QN $enable_n($bit)] table]
}

# Read data: a served read of ENABLE finds the old read word at zero, so the
# value is ORed in ahead of the held answer
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [splice $read_flop($bit) D] old new
  set term [new_net $table.read\[$bit\]]
  add_cell $table.read_nor\[$bit\] NOR2x1_ASAP7_75t_L [list A $access_n B $enable_n($bit) Y $term] table
  add_cell $table.read_or\[$bit\]  OR2x2_ASAP7_75t_L [list A $old B $term Y $new] table
}

# Error: the old term flags 0x014 as unmapped, and is cleared for a read or
# an allowed write of ENABLE
lassign [splice $error_flop D] old new
set refused [new_net $table.refused_n]
add_cell $table.refused_nor NOR2x1_ASAP7_75t_L [list A $write_n B $allowed Y $refused] table
add_cell $table.error_oa    OA21x2_ASAP7_75t_L [list A1 $access_n A2 $refused B $old Y $new] table

# Lanes: the update and drop strobes of stage 2 take the facet's bit
set lanes 0
while {[dict exists $by_name "g_lane\[$lanes\].u_lane.upd_valid_q\$_DFF_P_"]} {
  incr lanes
}
if {$lanes != 2} {
  error "facet enable: the patch is written for two lanes, the database has $lanes"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set path "g_lane\\\[$lane\\\].u_lane"
  set name "g_lane\[$lane\].u_lane.enable"
  set facet_n(0) [output_of "$path.facet2_q\\\[0\\\]\$*"]
  set facet_n(1) [output_of "$path.facet2_q\\\[1\\\]\$*"]
  set base [expr {4 * $lane}]

  set facet0 [new_net $name.facet0]
  set facet1 [new_net $name.facet1]
  set low_n  [new_net $name.low_n]
  set high_n [new_net $name.high_n]
  set select [new_net $name.select]
  add_cell $name.facet0_inv INVx1_ASAP7_75t_L [list A $facet_n(0) Y $facet0] lane$lane
  add_cell $name.facet1_inv INVx1_ASAP7_75t_L [list A $facet_n(1) Y $facet1] lane$lane
  add_cell $name.low_ao     AO22x1_ASAP7_75t_L [list A1 $facet_n(0) A2 $enable_n([expr {$base + 0}]) \
    B1 $facet0 B2 $enable_n([expr {$base + 1}]) Y $low_n] lane$lane
  add_cell $name.high_ao    AO22x1_ASAP7_75t_L [list A1 $facet_n(0) A2 $enable_n([expr {$base + 2}]) \
    B1 $facet0 B2 $enable_n([expr {$base + 3}]) Y $high_n] lane$lane
  add_cell $name.select_aoi AOI22x1_ASAP7_75t_L [list A1 $facet_n(1) A2 $low_n B1 $facet1 B2 $high_n \
    Y $select] lane$lane

  foreach strobe {upd_valid_q drop_valid_q} {
    set strobe_flop [register "$path.$strobe\$*"]
    lassign [splice $strobe_flop D] old new
    add_cell $name.${strobe}_and AND2x2_ASAP7_75t_L [list A $old B $select Y $new] lane$lane
    lappend anchors(lane$lane) $strobe_flop
  }
}
set anchors(table) [concat [lmap bit {0 1 2 3 4 5 6 7} {set read_flop($bit)}] [list $error_flop]]

puts $report "Facet enable ECO on release 2.1's routed database"
puts $report ""
puts $report "Named points"
puts $report "  write_allowed  [$allowed getName]"
puts $report "  reset          [$reset getName]"
puts $report "  clock branch   [$clock_branch getName], above [$clock_leaf getName]"
puts $report "  scan enable    [$scan_enable getName]"
puts $report "  cells added    [llength $added]"

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------
# The eight flops join the chain after the read data flop nearest to them,
# which keeps its polarity since eight inversions cancel.
set chains_in [open $::env(ENABLE_CHAINS_IN)]
set chain_lines [split [string trimright [read $chains_in]] "\n"]
close $chains_in
set anchor_name [plain_name $read_flop(0)]
set chains_out {}
set chain_header_index -1
set inserted 0
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    lappend chains_out $line
  } elseif {![string match " *" $line]} {
    lappend chains_out $line
    set chain_header_index [expr {[llength $chains_out] - 1}]
    set position 0
  } else {
    lassign $line old_position name
    lappend chains_out [format "  %d %s %s" $position $name [expr {$position % 2 ? "no" : "yes"}]]
    incr position
    if {$name eq $anchor_name} {
      set next [pin_net $read_flop(0) QN]
      set successor [scan_successor $next]
      if {$successor eq ""} {
        error "facet enable: $anchor_name ends its chain"
      }
      foreach bit {0 1 2 3 4 5 6 7} {
        [$flop($bit) findITerm SI] connect $next
        set next $enable_n($bit)
        lappend chains_out [format "  %d %s %s" $position [plain_name $flop($bit)] [expr {$position % 2 ? "no" : "yes"}]]
        incr position
      }
      $successor disconnect
      $successor connect $next
      set inserted 1
      lassign [lindex $chains_out $chain_header_index] chain chain_clock chain_length
      lset chains_out $chain_header_index "$chain $chain_clock [expr {$chain_length + 8}]"
    }
  }
}
if {!$inserted} {
  error "facet enable: $anchor_name is in no scan chain"
}
set chains_file [open $results/scan_chains.txt w]
puts $chains_file [join $chains_out "\n"]
close $chains_file

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each group starts at the centre of the registers it serves. Fillers in a
# window around it give way, every start cell is locked, and the legalizer
# puts the new cells on the nearest free sites.
set site_area 0
dict for {group insts} $groups {
  lassign [centre $anchors($group)] x y
  set area 0
  foreach inst $insts {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  set window($group) [list $x $y $area]
}

proc fillers_near {x y half} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x - $half && [$box xMin] < $x + $half && [$box yMax] > $y - $half && [$box yMin] < $y + $half} {
      lappend found $inst
    }
  }
  return $found
}

set removed_fillers {}
set dbu [$block getDbUnitsPerMicron]
dict for {group insts} $groups {
  lassign $window($group) x y area
  set half [expr {2 * $dbu}]
  while 1 {
    set free 0
    set fillers [fillers_near $x $y $half]
    foreach inst $fillers {
      set free [expr {$free + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    if {$free >= 3 * $area} break
    set half [expr {$half + $dbu}]
  }
  foreach inst $fillers {
    lappend removed_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] ne "FIRM"} {
    set placed_status($name) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Global route of the change, then repair of what it broke
# ----------------------------------------------------------------------------
set start_set [dict create]
foreach name $start_cells {
  dict set start_set $name 1
}

# Wires of every net on a cell that is not in the given set are taken out,
# so that the router lays them anew from the incremental guides.
proc reroute_new {kept} {
  foreach inst [$::block getInsts] {
    if {[dict exists $kept [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::rerouted [$net getName] $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
}

proc timing_line {label} {
  format "%-14s setup SS %7.1f  setup FF %7.1f  hold SS %7.1f  hold FF %7.1f" $label \
    [worst_slack -max -scene slow] [worst_slack -max -scene fast] \
    [worst_slack -min -scene slow] [worst_slack -min -scene fast]
}

# Start cells keep their size and place; repair may only size the new cells
# and add buffers
foreach inst [$block getInsts] {
  if {[dict exists $start_set [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

proc route_in_detail {} {
  detailed_route -output_drc $::env(ENABLE_REPORTS)/enable_route_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "facet enable: the routed design has unrouted nets"
  }
  set drc_file [open $::env(ENABLE_REPORTS)/enable_route_drc.rpt]
  set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
  close $drc_file
  if {$drc_count} {
    error "facet enable: the detailed route left $drc_count violations"
  }
}

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
define_process_corner -ext_model_index 0 X

# The change is routed and extracted first, so that repair judges it, and
# every path it did not touch, on the wires of the layout.
set rerouted [dict create]
reroute_new $start_set
global_route -end_incremental
route_in_detail
extract_routed $results/enable_routed.spef
puts $report ""
puts $report [timing_line "routed"]
foreach scene {slow fast} {
  with_output_to_variable ends {
    report_checks -path_delay min -scene $scene -slack_max $hold_margin -group_path_count 200 -format end
  }
  puts $report ""
  puts $report "Hold ends under the margin at $scene before repair"
  puts $report [string trim $ends]
}

set edited_set [dict create]
foreach inst [$block getInsts] {
  dict set edited_set [$inst getName] 1
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_cell_moves
# Ends that already meet the margin get no padding
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
detailed_placement
check_placement -verbose
global_connect
reroute_new $edited_set
global_route -end_incremental
route_in_detail

foreach name [array names placed_status] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $placed_status($name)
    $inst setDoNotTouch 0
  }
}

# Fillers that no new cell took are put back as they were, and the rest of
# the gaps get new ones
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_set [$inst getName]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
foreach filler $removed_fillers {
  lassign $filler name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set overlap 0
  foreach other $new_boxes {
    lassign $other x0 y0 x1 y1
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    odb::dbInst_destroy $inst
  } else {
    incr restored
  }
}
filler_placement -prefix ECOFILL_ $::env(FILL_CELLS)
check_placement
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
write_db  $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

extract_routed $results/enable.spef
puts $report [timing_line "repaired"]

# Worst paths through the outputs of the new cells
set new_pins {}
foreach inst [$block getInsts] {
  if {[dict exists $start_set [$inst getName]] || [string match ECOFILL_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
foreach {kind scene} {max slow max fast min slow min fast} {
  with_output_to_variable path {
    report_checks -path_delay $kind -scene $scene -through $new_pins -digits 1
  }
  puts $report ""
  puts $report "Worst $kind path through the new cells at $scene"
  puts $report [string trim $path]
}
puts $report ""
set logic_added 0
set fill_added 0
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_set [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
foreach name $new_cells {
  if {[string match ECOFILL_* $name]} {
    incr fill_added
  } else {
    incr logic_added
  }
}
puts $report "cells added      $logic_added (fillers $fill_added)"
puts $report "fillers removed  [expr {[llength $removed_fillers] - $restored}]"
puts $report "nets rerouted    [dict size $rerouted]"
puts $report ""
puts $report "Removed fillers"
foreach filler $removed_fillers {
  set name [lindex $filler 0]
  if {[$block findInst $name] eq "NULL"} {
    puts $report "  $name"
  }
}
close $report
