# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement, with a scan_en tree
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# The floorplan fixes every pin, so the flow skips its placement without
# pins. This one orders the chains, and the next placement starts afresh.
global_placement -density $::env(PLACE_DENSITY) -skip_io

# ----------------------------------------------------------------------------
# Flops by clock port and branch
# ----------------------------------------------------------------------------
# A flop's clock is traced back through clock gates and buffers to its port.
# Its branch is the first clock gate on the way, or the port for a free flop.
proc clock_source {flop} {
  set branch ""
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {$branch eq ""} {
        set branch [$bterm getName]
      }
      return [list [$bterm getName] $branch]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      if {$branch eq ""} {
        set branch [$cell getName]
      }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $branch]
}

set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [clock_source $inst] port branch
  if {![dict exists $domains $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port', neither clk nor pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y $branch]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A shift path between two clock branches sees the skew between them and
# needs hold buffers, so each domain is walked branch by branch. From the
# scan pins the walk steps to the nearest flop left in its branch, and moves
# to the branch of the nearest flop left anywhere only when its own branch
# is used up. Chains 0 to 14 cut the clk walk into runs of equal count, and
# chain 15 takes the pclk walk, so a chain changes branch only where the
# walk does.
proc branch_walk {flops x y} {
  set remaining {}
  foreach entry $flops {
    lassign $entry inst flop_x flop_y branch
    dict lappend remaining $branch [list $inst $flop_x $flop_y]
  }
  set order {}
  set branch ""
  set crossings 0
  while {[dict size $remaining]} {
    set candidates [expr {$branch ne "" && [dict exists $remaining $branch] ? [list $branch] : [dict keys $remaining]}]
    set best_distance inf
    foreach candidate $candidates {
      set index 0
      foreach entry [dict get $remaining $candidate] {
        lassign $entry inst flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $candidate $index]
        }
        incr index
      }
    }
    lassign $best next index
    if {$branch ne "" && $next ne $branch} {
      incr crossings
    }
    set branch $next
    set members [dict get $remaining $branch]
    lassign [lindex $members $index] inst x y
    lappend order $inst
    if {[llength $members] == 1} {
      dict unset remaining $branch
    } else {
      dict set remaining $branch [lreplace $members $index $index]
    }
  }
  return [list $order $crossings]
}

set pin_box [[$block findBTerm "scan_in\[0\]"] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set clock_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains {}
set branch_crossings {}
foreach {port count} [list clk $clock_chains pclk 1] {
  lassign [branch_walk [dict get $domains $port] $pin_x $pin_y] walk crossings
  lappend branch_crossings "$port $crossings"
  set total [llength $walk]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set order [lrange $walk $first $last]

    # A chain must not end on a synchronizer's first stage, whose output
    # then reaches a port besides the second stage.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match *.stage1_q* [[lindex $order $end] getName]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] \
        [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }
    lappend chains [list $port $order]
  }
}
puts "Scan: changes of clock branch along the walks, [join $branch_crossings {, }]"

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH stores its input inverted and has only QN, so every flop inverts the
# shifted data. Each chain runs scan_in, SI, QN, SI, ... QN, scan_out, and a
# bit that enters it leaves inverted once per flop.
set chain_report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_report "# chain clock flops"
puts $chain_report "#   position instance inverted"

set index 0
foreach chain $chains {
  lassign $chain port order

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  puts $chain_report "$index $port [llength $order]"
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName].scan_q"]
      [$flop findITerm QN] connect $net
    }
    puts $chain_report "  $position [string map {\\ {}} [$flop getName]] [expr {$position % 2 ? "no" : "yes"}]"
    incr position
  }

  # The scan output loses the constant that the RTL ties it to, with the
  # tie cell and buffers that then drive nothing.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [$old getITermCount] <= 1} {
    set driver [$old getFirstOutput]
    set next "NULL"
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $old
    set old $next
  }
  $scan_out connect $net
  incr index
}
close $chain_report

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# scan_en reaches every flop, so it gets a tree by place: a leaf buffer for
# each run of 32 flops along a chain, a buffer for each chain, and a root at
# the port. The tree is kept out of the flow's buffer removal and resizing.
set scan_en [[$block findBTerm scan_en] getNet]
set leaf_master  [$db findMaster BUFx4f_ASAP7_75t_L]
set chain_master [$db findMaster BUFx8_ASAP7_75t_L]
set root_master  [$db findMaster BUFx12f_ASAP7_75t_L]

proc place_at_centre {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] dx dy
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

set root     [odb::dbInst_create $block $root_master scan_en_root_buffer]
set root_net [odb::dbNet_create $block scan_en_root]
[$root findITerm A] connect $scan_en
[$root findITerm Y] connect $root_net

set chain_inputs {}
set index 0
foreach chain $chains {
  set order [lindex $chain 1]
  set chain_buffer [odb::dbInst_create $block $chain_master "scan_en_chain${index}_buffer"]
  set chain_net    [odb::dbNet_create $block "scan_en_chain$index"]
  [$chain_buffer findITerm A] connect $root_net
  [$chain_buffer findITerm Y] connect $chain_net

  set leaves {}
  for {set first 0} {$first < [llength $order]} {incr first 32} {
    set run [lrange $order $first [expr {$first + 31}]]
    set leaf [odb::dbInst_create $block $leaf_master "scan_en_chain${index}_buffer_[llength $leaves]"]
    set leaf_net [odb::dbNet_create $block "scan_en_chain${index}_[llength $leaves]"]
    [$leaf findITerm A] connect $chain_net
    [$leaf findITerm Y] connect $leaf_net
    set pins {}
    foreach flop $run {
      [$flop findITerm SE] connect $leaf_net
      lappend pins [$flop findITerm SE]
    }
    place_at_centre $leaf $pins
    lappend leaves [$leaf findITerm A]
  }
  place_at_centre $chain_buffer $leaves
  lappend chain_inputs [$chain_buffer findITerm A]
  incr index
}
place_at_centre $root $chain_inputs

# The new buffers join the supply nets.
global_connect

puts "Scan: [llength $chains] chains, [join [lmap chain $chains {llength [lindex $chain 1]}] { }] flops"
