# ============================================================================
# spare_bad.tcl
# Final database copy with faulty spare cells
# ============================================================================

# Each fault is written to faults.txt beside the copy as the text that the
# spare report must print for it.
read_db $::env(SPARE_BAD_SOURCE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set faults [open $::env(SPARE_BAD_DIR)/faults.txt w]

# The spare gates, tie cells and tie nets are dont_touch, which bars every
# change below, so each spare is released before it is changed.
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare_bad: no $name in the database"
  }
  $inst setDoNotTouch 0
  return $inst
}

# A fixed cell must be released to move, and is fixed again.
proc move {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc made {text} {
  puts $::faults $text
  puts "Faulty copy: $text"
}

# A functional input of the state file on an ordinary signal net
proc functional_input {} {
  foreach inst [[[ord::get_db_block] findGroup state_file] getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
      if {[string match spare_* [$net getName]] || [[$inst getMaster] isSequential]} continue
      return $iterm
    }
  }
  error "spare_bad: no functional input in the state file"
}

# ----------------------------------------------------------------------------
# Moved by three sites
# ----------------------------------------------------------------------------
set inst [spare spare_state_0_inv0]
lassign [$inst getLocation] x y
move $inst [expr {$x + 3 * $site_width}] $y
made "spare moved: spare_state_0_inv0 at"

# ----------------------------------------------------------------------------
# Output driving a functional load
# ----------------------------------------------------------------------------
set load [functional_input]
set load_pin "[[$load getInst] getName] [[$load getMTerm] getName]"
$load disconnect
set net [odb::dbNet_create $block spare_bad_fix]
[[spare spare_state_0_nand2] findITerm Y] connect $net
$load connect $net
made "spare load: spare_state_0_nand2 Y drives net spare_bad_fix to $load_pin"

# ----------------------------------------------------------------------------
# Flop clock on a clock net
# ----------------------------------------------------------------------------
set clock_net "NULL"
foreach inst [[$block findGroup state_file] getInsts] {
  if {![string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    break
  }
}
[$block findNet spare_state_1_low] setDoNotTouch 0
set clock_pin [[spare spare_state_1_flop0] findITerm CLK]
set kept [$clock_net isDoNotTouch]
$clock_net setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $clock_net
$clock_net setDoNotTouch $kept
made "spare input: spare_state_1_flop0 CLK is on net [$clock_net getName]"

# ----------------------------------------------------------------------------
# Resized and deleted
# ----------------------------------------------------------------------------
[spare spare_state_1_buf2] swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
made "spare resized: spare_state_1_buf2 is BUFx4_ASAP7_75t_L"

odb::dbInst_destroy [spare spare_state_1_xor2]
made "spare missing: spare_state_1 has no xor2"

# ----------------------------------------------------------------------------
# Status, halo, trunk and fence
# ----------------------------------------------------------------------------
[spare spare_state_2_inv1] setPlacementStatus PLACED
made "spare status: spare_state_2_inv1 is PLACED"

# The channel's spare is moved two sites into the halo of the macro that
# faces it across the channel, in its own row.
set inst [spare spare_channel0_0_tiehi]
set box [$inst getBBox]
set nearest ""
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  if {[$macro_box yMin] > [$box yMin] || [$macro_box yMax] < [$box yMax]} continue
  set gap [expr {max([$macro_box xMin] - [$box xMax], [$box xMin] - [$macro_box xMax])}]
  if {$gap >= 0 && ($nearest eq "" || $gap < [lindex $nearest 0])} {
    set nearest [list $gap $macro]
  }
}
set macro [lindex $nearest 1]
set macro_box [$macro getBBox]
set halo [$macro getHalo]
if {[$macro_box xMin] >= [$box xMax]} {
  set x [expr {[$macro_box xMin] - [$halo xMin] - [$box dx] + 2 * $site_width}]
} else {
  set x [expr {[$macro_box xMax] + [$halo xMax] - 2 * $site_width}]
}
move $inst $x [$box yMin]
made "spare halo: spare_channel0_0_tiehi at"

# Half a micron east of the trunk's second buffer, in its row
set inst [spare spare_south_0_inv0]
set buffer [[$block findInst clock_trunk_buffer_1] getBBox]
move $inst [expr {[$buffer xMax] + $dbu / 2}] [$buffer yMin]
made "spare trunk: spare_south_0_inv0 is 0.500 um from clock_trunk_buffer_1"

# Two sites across the state file's east edge
set inst [spare spare_state_4_inv0]
set fence [lindex [[$block findRegion state_file] getBoundaries] 0]
move $inst [expr {[$fence xMax] - 2 * $site_width}] [lindex [$inst getLocation] 1]
made "spare fence: spare_state_4_inv0 at"

[$block findGroup state_file] removeInst [spare spare_state_2_nand3]
made "spare fence: spare_state_2_nand3 is not a member of group state_file"

# ----------------------------------------------------------------------------
# Tie net reaching a functional input
# ----------------------------------------------------------------------------
set tie_net [$block findNet spare_state_3_low]
$tie_net setDoNotTouch 0
set load [functional_input]
set load_pin "[[$load getInst] getName] [[$load getMTerm] getName]"
$load disconnect
$load connect $tie_net
made "spare tie: tie net spare_state_3_low of spare_state_3 reaches $load_pin"

# ----------------------------------------------------------------------------
# Whole group deleted at the southwest corner
# ----------------------------------------------------------------------------
# Without the group nearest the corner, the corner's cells are farther than
# 20 um from every group.
set core [$block getCoreArea]
set corner ""
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\w+)_(\d+)_tielo$} [$inst getName] -> region group]} continue
  dict lappend groups $region $group
  lassign [$inst getLocation] x y
  set distance [expr {$x - [$core xMin] + $y - [$core yMin]}]
  if {$corner eq "" || $distance < [lindex $corner 0]} {
    set corner [list $distance $region $group]
  }
}
lassign $corner distance region group
set prefix spare_${region}_$group
[$block findNet ${prefix}_low] setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
set planned [llength [dict get $groups $region]]
made "spare missing: $prefix has no flop0, flop1, gate"
made "spare count: region $region has [expr {$planned - 1}] groups, $planned planned"
made "spare distance:"

close $faults
write_db $::env(SPARE_BAD_DIR)/6_final.odb
