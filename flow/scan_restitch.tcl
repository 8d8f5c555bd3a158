# ============================================================================
# scan_restitch.tcl
# Scan chains stitched again leaf by leaf after the tree
# ============================================================================

# The placement's chains follow the clock gates, but the tree splits each
# gate's flops over several leaves, and a shift link between two leaves sees
# their skew and needs hold buffers in shift at FF. The chains on clk are
# therefore walked again leaf by leaf, from the same scan ports and with the
# same length bound: 15 runs of equal count, each ending off a synchronizer.
# The chain on pclk stays as it is.
set block [ord::get_db_block]
set ::scan_new_links {}

proc plain {name} {
  string map {\\ {}} $name
}

# ----------------------------------------------------------------------------
# Chains of the placement
# ----------------------------------------------------------------------------
set by_name {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set by_name [plain [$inst getName]] $inst
  }
}

set chains_file $::env(RESULTS_DIR)/scan_chains.txt
set file [open $chains_file]
set chains {}
while {[gets $file line] >= 0} {
  if {[regexp {^(\d+) (\w+) (\d+)$} $line -> index port count]} {
    lappend chains [list $index $port {}]
  } elseif {[regexp {^\s+\d+ (\S+) (yes|no)$} $line -> name]} {
    if {![dict exists $by_name $name]} {
      error "scan_restitch: $name of $chains_file is no scan flop of the design"
    }
    set inst [dict get $by_name $name]
    lset chains end 2 [concat [lindex $chains end 2] [list $inst]]
  }
}
close $file
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  error "scan_restitch: $chains_file holds [llength $chains] chains, not $::env(SCAN_CHAINS)"
}

# The placement's chain file stays as it is, since this stage may run again
# on the same placement, and the chains of the tree go to a file of their own.
#
# Each clk chain starts at the net that feeds its first flop's scan input and
# ends at the cell or port that its last flop's output drives there.
set clock_flops {}
set starts {}
set ends {}
set port_drivers {}
foreach chain $chains {
  lassign $chain index port order
  if {$port ne "clk"} continue
  lappend starts [[[lindex $order 0] findITerm SI] getNet]
  set last_net [[[lindex $order end] findITerm QN] getNet]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set end $scan_out
  set net [$scan_out getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set end [[$driver getInst] findITerm A]
    set net [$end getNet]
  } elseif {$driver ne "NULL"} {
    dict set port_drivers $index [[$driver getInst] getLocation]
  }

  # The placement's repair may reach the port through buffers or inverters
  # that also drive the flop's functional loads. Only the port's own buffer
  # moves, so the new chain ends on a direct link.
  while {$net ne "NULL" && $net ne $last_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      set end ""
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$end eq ""} {
    error "scan_restitch: chain $index does not reach scan_out\[$index\]"
  }
  lappend ends $end
  lappend clock_flops {*}$order
}

# ----------------------------------------------------------------------------
# Walk by branch and leaf
# ----------------------------------------------------------------------------
# A flop's branch is its clock gate, or the trunk for a free flop. The walk
# takes one branch at a time, and moves to the branch of the nearest flop
# left anywhere only when its own branch is used up. Inside a branch it takes
# the leaves from the latest clock arrival at FF to the earliest, and inside
# a leaf it steps to the nearest flop left. A link between two leaves then
# launches on the later clock and captures on the earlier, which costs no
# hold delay in shift.
proc clock_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell getName]
    }
    if {![string match BUF* $master] || [string match clock_trunk_buffer* [$cell getName]]} break
    set net [[$cell findITerm A] getNet]
  }
  return trunk
}

proc leaf_arrival {flop} {
  set pin [get_pins [$flop getName]/CLK]
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "scan_restitch: no clock arrival at [$flop getName]/CLK"
  }
  return $late
}

set leaf_flops {}
set arrivals {}
set branch_leaves {}
foreach flop $clock_flops {
  lassign [$flop getLocation] x y
  set leaf [[[$flop findITerm CLK] getNet] getName]
  if {![dict exists $arrivals $leaf]} {
    dict set arrivals $leaf [leaf_arrival $flop]
    dict lappend branch_leaves [clock_branch $flop] $leaf
  }
  dict lappend leaf_flops $leaf [list $flop $x $y]
}
set leaves [dict size $arrivals]
set branches {}
dict for {branch names} $branch_leaves {
  foreach leaf $names {
    dict set branches $branch $leaf [dict get $leaf_flops $leaf]
  }
}

proc nearest {entries x y} {
  set best_distance inf
  set best 0
  set index 0
  foreach entry $entries {
    lassign $entry flop flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return [list $best $best_distance]
}

set pin_box [[$block findBTerm "scan_in\[0\]"] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set walk {}
set crossings 0
while {[dict size $branches]} {
  set best_distance inf
  dict for {branch members} $branches {
    dict for {leaf entries} $members {
      lassign [nearest $entries $x $y] index distance
      if {$distance < $best_distance} {
        set best_distance $distance
        set next $branch
      }
    }
  }
  if {[llength $walk]} {
    incr crossings
  }
  set members [dict get $branches $next]
  set leaves_by_arrival [lsort -decreasing -real -index 1 [lmap leaf [dict keys $members] {list $leaf [dict get $arrivals $leaf]}]]
  foreach item $leaves_by_arrival {
    set entries [dict get $members [lindex $item 0]]
    while {[llength $entries]} {
      lassign [nearest $entries $x $y] index
      lassign [lindex $entries $index] flop x y
      lappend walk $flop
      set entries [lreplace $entries $index $index]
    }
  }
  dict unset branches $next
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# A buffer or inverter that the placement's repair put on an old link, and
# that drives nothing once the link is gone, goes with its net.
# Where the placement's repair drove a scan port through inverters in place of
# its buffer, those inverters go with the old link, so the port gets a buffer
# of its own again, at the place of the cell that drove it.
set port_buffer_master BUFx3_ASAP7_75t_L
set port_buffers 0

set count [llength $starts]
set total [llength $walk]
set links 0
set new_chains {}
for {set chain 0} {$chain < $count} {incr chain} {
  set order [lrange $walk [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match *.stage1_q* [plain [[lindex $order $end] getName]]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$end - 1}]] \
      [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
  }

  set net [lindex $starts $chain]
  set previous ""
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne $net} {
      $scan_input disconnect
      $scan_input connect $net
      if {$previous ne ""} {
        lappend ::scan_new_links [$previous getName]
      }
    }
    if {$previous ne "" && [[[$previous findITerm CLK] getNet] getName] ne [[[$flop findITerm CLK] getNet] getName]} {
      incr links
    }
    set net [[$flop findITerm QN] getNet]
    set previous $flop
  }
  set end [lindex $ends $chain]
  $end disconnect
  if {[dict exists $port_drivers $chain]} {
    lassign [dict get $port_drivers $chain] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] scan_out_buffer_$chain]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm Y] connect $net
    incr port_buffers
  }
  $end connect $net
  lappend new_chains [list $chain clk $order]
}
lappend new_chains [lindex $chains end]

set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} continue
    if {$output eq "NULL" || ([$output getITermCount] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
set file [open $::env(RESULTS_DIR)/scan_chains_tree.txt w]
puts $file "# chain clock flops"
puts $file "#   position instance inverted"
foreach chain $new_chains {
  lassign $chain index port order
  puts $file "$index $port [llength $order]"
  set position 0
  foreach flop $order {
    puts $file "  $position [plain [$flop getName]] [expr {$position % 2 ? "no" : "yes"}]"
    incr position
  }
}
close $file

puts "Scan: chains on clk stitched again over $leaves leaves, $crossings branch changes along the walk,\
  $links links between leaves, $removed unloaded buffers removed, $port_buffers scan port buffers restored"
