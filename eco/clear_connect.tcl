# ============================================================================
# clear_connect.tcl
# Tile clear request connected to spare cells
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design clear_start.odb clear_start.sdc
set_propagated_clock [all_clocks]

set db      [ord::get_db]
set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set report  [open $::env(CLEAR_REPORT) w]

proc say {text} {
  puts $::report $text
  puts $text
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Flop names are those of synthesis. Gates and nets between them are found
# from the flops, by the function that each must have.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc register {pattern} {
  set found {}
  dict for {name inst} $::by_name {
    if {[string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clear fix: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc iterm {inst pin} {
  set found [$inst findITerm $pin]
  if {$found eq "NULL"} {
    error "clear fix: [plain_name $inst] has no pin $pin"
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[iterm $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "clear fix: [plain_name $inst]/$pin is not connected"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    error "clear fix: [plain_name $net] has no driver"
  }
  return $output
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Every net that carries a signal or its complement through buffers and
# inverters, with the number of inversions from the given net
proc copies {net} {
  set found [dict create [$net getName] [list $net 0]]
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    set parity [lindex [dict get $found [$current getName]] 1]
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [master_of $inst]
      if {![regexp {^(BUF|INV)x} $master] || [string match spare_* [$inst getName]]} continue
      set output [[iterm $inst Y] getNet]
      if {$output eq "NULL" || [dict exists $found [$output getName]]} continue
      set flip [expr {[string match INV* $master] ? 1 : 0}]
      dict set found [$output getName] [list $output [expr {$parity ^ $flip}]]
      lappend todo $output
    }
  }
  return [dict values $found]
}

# The net behind a chain of buffers
proc root_of {net} {
  while {1} {
    set inst [[driver_of $net] getInst]
    if {![regexp {^BUFx} [master_of $inst]]} {
      return $net
    }
    set net [pin_net $inst A]
  }
}

# Pins that the router found walled in by other wiring, given by the stage
set walled_in [expr {[info exists ::env(CLEAR_WALLED_IN)] ? $::env(CLEAR_WALLED_IN) : {}}]

# The pin of a net, driver or load, nearest to a place: the tap of a branch
proc nearest_pin {net place} {
  set best ""
  set best_distance inf
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match spare_* [$inst getName]] || [lsearch -exact $::leaving $pin] >= 0} continue
    if {[lsearch -exact $::walled_in "[plain_name $inst]/[[$pin getMTerm] getName]"] >= 0} continue
    set here [distance [centre $inst] $place]
    if {$here < $best_distance} {
      set best $pin
      set best_distance $here
    }
  }
  if {$best eq ""} {
    error "clear fix: [plain_name $net] has no pin to tap"
  }
  return [list $best $best_distance]
}

# The copy of a signal, of the given polarity, with a pin nearest to a place
proc nearest_copy {net parity place} {
  set best ""
  set best_distance inf
  foreach copy [copies $net] {
    lassign $copy candidate candidate_parity
    if {$candidate_parity != $parity} continue
    lassign [nearest_pin $candidate $place] pin here
    if {$here < $best_distance} {
      set best $candidate
      set best_distance $here
    }
  }
  if {$best eq ""} {
    error "clear fix: no copy of [plain_name $net] with parity $parity"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Named points
# ----------------------------------------------------------------------------
# Every register output is QN, so a register's net carries its complement.
set drain_flop    [register {u_facet_table.drain_request_q$*}]
set pause_flop    [register {u_facet_table.pause_q$*}]
set clearing_flop [register {u_ctrl.clearing_q$*}]
set reset_flop    [register {u_reset_sync.stage2_q$*}]
set wdata_flop    [register {u_apb.wdata_q\[2\]$*}]

set reset_root    [pin_net $reset_flop QN]
set pause_n       [pin_net $pause_flop QN]
set clearing_n    [pin_net $clearing_flop QN]

# The CTRL write: the input of drain_request_q's data gate that is not
# write data bit 1, since drain_request_q loads CTRL write and bit 1
set drain_gate [[driver_of [pin_net $drain_flop D]] getInst]
set data_bit1  [pin_net [register {u_apb.wdata_q\[1\]$*}] QN]
set data_nets  [lmap copy [copies $data_bit1] {[lindex $copy 0] getName}]
set ctrl_write ""
foreach input [$drain_gate getITerms] {
  if {![$input isInputSignal]} continue
  set net [$input getNet]
  if {[lsearch -exact $data_nets [$net getName]] >= 0} continue

  # Bit 1 reaches the gate through an AND with the reset, and buffers, so
  # the CTRL write is the input whose first gate takes no copy of bit 1
  set driver [[driver_of [root_of $net]] getInst]
  set touches_data 0
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal] && [lsearch -exact $data_nets [[$pin getNet] getName]] >= 0} {
      set touches_data 1
    }
  }
  if {!$touches_data} {
    lappend ctrl_write $net
  }
}
if {[llength $ctrl_write] != 1} {
  error "clear fix: [llength $ctrl_write] candidates for the CTRL write at [plain_name $drain_gate]"
}
set ctrl_write [lindex $ctrl_write 0]

# write_allowed reaches the error term of the facet table from the control
# unit, and no register holds it
proc boundary_nets {net prefix seen_name} {
  upvar $seen_name seen
  set found {}
  if {[dict exists $seen [$net getName]]} {
    return $found
  }
  dict set seen [$net getName] 1
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [master_of $inst]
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

set error_flop [register {u_facet_table.error_q$*}]
set seen [dict create]
set allowed_nets [boundary_nets [pin_net $error_flop D] u_ctrl. seen]
if {[llength $allowed_nets] != 1} {
  error "clear fix: [llength $allowed_nets] nets from the control unit reach the error term"
}
set write_allowed [lindex $allowed_nets 0]

# clearing_q's next state: the gate on its D pin, and the pin of that gate
# that the reset drives, where the request joins
set clear_gate [[driver_of [pin_net $clearing_flop D]] getInst]
set reset_names [dict create]
foreach copy [copies $reset_root] {
  lassign $copy net parity
  dict set reset_names [$net getName] $parity
}
set set_pin ""
foreach input [$clear_gate getITerms] {
  if {[$input isInputSignal] && [dict exists $reset_names [[$input getNet] getName]]
      && [dict get $reset_names [[$input getNet] getName]] == 0} {
    lappend set_pin $input
  }
}
if {[llength $set_pin] != 1} {
  error "clear fix: [llength $set_pin] reset inputs on [plain_name $clear_gate]"
}
set set_pin [lindex $set_pin 0]

# The start block: the gate that ANDs the pause with the refresh and
# paused_q terms takes pause_q's output directly; its pause input is where
# the clear joins
set start_pin ""
foreach load [$pause_n getITerms] {
  set inst [$load getInst]
  if {![string match AND* [master_of $inst]]} continue
  set refresh_inputs 0
  foreach input [$inst getITerms] {
    if {![$input isInputSignal]} continue
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match {u_ctrl.refresh_q*} [plain_name [$driver getInst]]]} {
      incr refresh_inputs
    }
  }
  if {$refresh_inputs == 3} {
    lappend start_pin $load
  }
}
if {[llength $start_pin] != 1} {
  error "clear fix: [llength $start_pin] start-block gates on pause_q's output"
}
set start_pin [lindex $start_pin 0]

# The loads that leave their nets, never taken as a branch's tap
set chain_next ""
foreach load [[pin_net $drain_flop QN] getITerms] {
  if {[[$load getMTerm] getName] eq "SI"} {
    lappend chain_next $load
  }
}
if {[llength $chain_next] != 1} {
  error "clear fix: drain_request_q drives [llength $chain_next] scan inputs"
}
set chain_next [lindex $chain_next 0]
set leaving [list $chain_next $set_pin $start_pin]

# ----------------------------------------------------------------------------
# Spare group
# ----------------------------------------------------------------------------
# The group nearest to drain_request_q, whose clock leaf the request flop
# shares
set drain_place [centre $drain_flop]
set group ""
set group_distance inf
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_flop0$} [$inst getName]]} continue
  set here [distance [centre $inst] $drain_place]
  if {$here < $group_distance} {
    set group [string range [$inst getName] 0 end-5]
    set group_distance $here
  }
}
proc spare {role} {
  set inst [$::block findInst "$::group$role"]
  if {$inst eq "NULL"} {
    error "clear fix: no spare $::group$role"
  }
  return $inst
}
set request_flop [spare flop0]
set term_gate    [spare nand3]
set request_gate [spare nor0]
set set_gate     [spare nand2x2]
set start_gate   [spare nand2]
set start_inv    [spare inv0]
set used [list $request_flop $term_gate $request_gate $set_gate $start_gate $start_inv]
set group_place [centre $request_flop]

say "Clear fix on release 3.1's final database"
say ""
say "Spare group ${group}, [format %.1f [expr {$group_distance / 1000.0}]] um from drain_request_q"

# Copies of each signal near the group
set clock_leaf  [pin_net $drain_flop CLK]
set scan_enable [pin_net $drain_flop SE]
set reset       [nearest_copy $reset_root 0 $group_place]
set reset_n     [nearest_copy $reset_root 1 $group_place]
set wdata_bit2  [nearest_copy [pin_net $wdata_flop QN] 1 $group_place]
set not_clearing [nearest_copy $clearing_n 0 $group_place]

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------
# The joined paths are timed from placement before and after the change,
# and from release 3.1's extracted parasitics before it, so that the change
# in slack can be judged against the 60 ps that a fix may take.
proc slack_of {delay scene args} {
  with_output_to_variable text {report_checks -path_delay $delay -scenes $scene {*}$args -format end -digits 1}
  if {![regexp {(-?[0-9.]+)\s+\(?(MET|VIOLATED)\)?} $text -> slack]} {
    if {[regexp {No paths found} $text]} {
      return "none"
    }
    error "clear fix: no slack in the report of $args"
  }
  return $slack
}

proc joined_slacks {} {
  set found [dict create]
  dict set found "clearing_q set, SS"  [slack_of max slow -to [iterm $::clearing_flop D]]
  dict set found "start block, SS"     [slack_of max slow -through $::start_pin]
  dict set found "start block, FF hold" [slack_of min fast -through $::start_pin]
  dict set found "request D, SS"       [slack_of max slow -to [iterm $::request_flop D]]
  dict set found "request D, FF hold"  [slack_of min fast -to [iterm $::request_flop D]]
  dict set found "scan link in, FF hold"  [slack_of min fast -to [iterm $::request_flop SI]]
  dict set found "scan link out, FF hold" [slack_of min fast -to $::chain_next]
  return $found
}

read_spef $results/clear_start.spef
set extracted [joined_slacks]
estimate_parasitics -placement
set placed_before [joined_slacks]
set worst_before [worst_slack -max -scene slow]

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------
set branches {}
set cuts {}
set new_nets {}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "clear fix: net $name exists"
  }
  lappend ::new_nets $net
  return $net
}

# A spare input leaves its tie net for a signal, tapped at the signal's pin
# nearest the spare
proc join_input {inst pin net} {
  set input [iterm $inst $pin]
  set old [$input getNet]
  if {$old ne "NULL"} {
    if {![string match spare_*_low [$old getName]]} {
      error "clear fix: [plain_name $inst]/$pin is on [plain_name $old], not its tie"
    }
    lappend ::cuts [list $old $input]
    $input disconnect
  }
  if {[lsearch -exact $::new_nets $net] < 0} {
    lassign [nearest_pin $net [centre $inst]] tap
    lappend ::branches [list $net $input $tap]
  }
  $input connect $net
}

# A load moves from its net to a new one, and is cut from the old wiring
proc move_load {input net} {
  set old [$input getNet]
  lappend ::cuts [list $old $input]
  $input disconnect
  $input connect $net
}

proc join_output {inst pin net} {
  set output [iterm $inst $pin]
  if {[$output getNet] ne "NULL"} {
    error "clear fix: [plain_name $inst]/$pin already drives [plain_name [$output getNet]]"
  }
  $output connect $net
}

# The used gates keep dont_touch, which is lifted only while they are joined
set held [lmap inst $used {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
  $inst setDoNotTouch 0
}
set tie_net [$block findNet "${group}low"]
if {$tie_net eq "NULL"} {
  error "clear fix: no tie net ${group}low"
}
set tie_held [$tie_net isDoNotTouch]
$tie_net setDoNotTouch 0

# Request term and register: D = CTRL write & bit 2 & write rule & ~reset
set term_n      [new_net clear_term_n]
set request_d   [new_net clear_request_d]
set request_n   [new_net clear_request_n]
join_input  $term_gate A $ctrl_write
join_input  $term_gate B $wdata_bit2
join_input  $term_gate C $write_allowed
join_output $term_gate Y $term_n
join_input  $request_gate A $term_n
join_input  $request_gate B $reset
join_output $request_gate Y $request_d

# The request flop shares drain_request_q's leaf and scan enable, and
# follows it in its chain
join_input  $request_flop D   $request_d
join_input  $request_flop CLK $clock_leaf
join_input  $request_flop SE  $scan_enable
join_input  $request_flop SI  [pin_net $drain_flop QN]
join_output $request_flop QN  $request_n
move_load   $chain_next $request_n

# Set of clearing_q: its reset input takes reset | request
set clear_set [new_net clear_set]
join_input  $set_gate A $reset_n
join_input  $set_gate B $request_n
join_output $set_gate Y $clear_set
move_load   $set_pin $clear_set

# Start block: the pause input of the start gate takes ~(pause | clearing)
set start_or  [new_net clear_pause_or_clearing]
set start_and [new_net clear_start_open]
join_input  $start_gate A $pause_n
join_input  $start_gate B $not_clearing
join_output $start_gate Y $start_or
join_input  $start_inv A $start_or
join_output $start_inv Y $start_and
move_load   $start_pin $start_and

foreach inst $held {
  $inst setDoNotTouch 1
}
$tie_net setDoNotTouch $tie_held

say ""
say "Named points"
foreach {label net} [list "CTRL write" $ctrl_write "write_allowed" $write_allowed "data bit 2" $wdata_bit2 \
                     "reset" $reset "reset, inverted" $reset_n "pause" $pause_n "clearing_q, inverted" $not_clearing \
                     "clock leaf" $clock_leaf "scan enable" $scan_enable] {
  say [format "  %-22s %s" $label [plain_name $net]]
}
say [format "  %-22s %s/%s" "clearing_q set" [plain_name $clear_gate] [[$set_pin getMTerm] getName]]
say [format "  %-22s %s/%s" "start block" [plain_name [$start_pin getInst]] [[$start_pin getMTerm] getName]]
say [format "  %-22s %s/SI" "chain successor" [plain_name [$chain_next getInst]]]

# ----------------------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set placed_after [joined_slacks]

say ""
say "Joined paths before routing, slack in ps"
say [format "  %-24s %10s %10s %10s %10s" "path" "3.1 routed" "placed" "fixed" "estimate"]
dict for {label after} $placed_after {
  set routed [dict get $extracted $label]
  set before [dict get $placed_before $label]
  if {$routed ne "none" && $before ne "none" && $after ne "none"} {
    set estimate [format %.1f [expr {$routed + $after - $before}]]
  } elseif {$routed eq "none" && $before eq "none"} {
    set estimate $after
  } else {
    set estimate "none"
  }
  dict set estimates $label $estimate
  say [format "  %-24s %10s %10s %10s %10s" $label $routed $before $after $estimate]
}

# The reserve is judged on setup at SS; hold must stay positive at FF
set failing 0
dict for {label estimate} $estimates {
  if {$estimate eq "none"} {
    say "FAIL  $label: no path"
    set failing 1
  } elseif {[string match "*SS" $label] && $estimate < 0} {
    say "FAIL  $label: $estimate ps"
    set failing 1
  } elseif {[string match "*hold" $label] && $estimate < 0} {
    say "FAIL  $label: $estimate ps"
    set failing 1
  }
}

# The new sink's clock arrival at SS beside its twin's, from placement; the
# capture side of a path to a flop's D shows the arrival at its clock pin
proc clock_arrival {inst} {
  with_output_to_variable text {report_checks -to [iterm $inst D] -path_delay max -scenes slow \
    -path_group clk -format full_clock_expanded -digits 1}
  set name [regsub -all {[][$.]} [plain_name $inst] {\\&}]
  set values [regexp -all -inline -line "^\\s*\[0-9.\]+\\s+(\[0-9.\]+)\\s+\\^\\s+$name/CLK" $text]
  if {[llength $values] < 2} {
    puts $text
    error "clear fix: no clock arrival at [plain_name $inst]"
  }
  return [format %.1f [expr {[lindex $values end] - [get_property [get_clocks clk] period]}]]
}
set request_arrival [clock_arrival $request_flop]
set drain_arrival   [clock_arrival $drain_flop]
say ""
say "Clock arrival at SS from placement: request flop $request_arrival ps, drain_request_q $drain_arrival ps,\
  on [plain_name $clock_leaf]"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# Branches: net, new pin and the tap pin (- for a net that is new). Cuts:
# net and the pin that leaves it. Keeps: the wired pins that stay on a cut
# net. Every pin named is given with its shapes, so that the cut and the
# splice find the wiring on it.
proc pin_name {pin} {
  return "[plain_name [$pin getInst]]/[[$pin getMTerm] getName]"
}

set edits [open $results/clear_edits.txt w]
set described {}
proc describe {pin} {
  if {[lsearch -exact $::described $pin] >= 0} return
  lappend ::described $pin
  set transform [[$pin getInst] getTransform]
  foreach mpin [[$pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set rect [$box getBox]
      $transform apply $rect
      puts $::edits "pin [pin_name $pin] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
}

puts $edits "# kind: pin name layer box, branch net pin tap, new net, member net pin, cut net pin, keep net pin"
foreach branch $branches {
  lassign $branch net pin tap
  describe $pin
  describe $tap
  puts $edits "branch [plain_name $net] [pin_name $pin] [pin_name $tap]"
}
foreach net $new_nets {
  puts $edits "new [plain_name $net]"
}
set new_pins [lmap branch $branches {lindex $branch 1}]
set cut_nets {}
foreach cut $cuts {
  lassign $cut net pin
  describe $pin
  puts $edits "cut [plain_name $net] [pin_name $pin]"
  if {[lsearch -exact $cut_nets $net] < 0} {
    lappend cut_nets $net
  }
}
# Pins of new nets, and the wired pins of every net that a branch joins
foreach net $new_nets {
  foreach pin [$net getITerms] {
    describe $pin
    puts $edits "member [plain_name $net] [pin_name $pin]"
  }
}
foreach branch $branches {
  set net [lindex $branch 0]
  if {[lsearch -exact $cut_nets $net] < 0} {
    lappend cut_nets $net
  }
}
foreach net $cut_nets {
  foreach other [$net getITerms] {
    if {[lsearch -exact $new_pins $other] < 0} {
      describe $other
      puts $edits "keep [plain_name $net] [pin_name $other]"
    }
  }
}
close $edits

set spares [open $results/clear_spares.txt w]
puts $spares "# spare cell role"
foreach inst $used {
  puts $spares "[$inst getName] [master_of $inst]"
}
close $spares

# Chain file: the request flop follows drain_request_q, and every later
# position of that chain moves on by one
set chains_in [open $::env(CLEAR_CHAINS_IN)]
set lines [split [string trimright [read $chains_in] \n] \n]
close $chains_in
set drain_name [plain_name $drain_flop]
set chains {}
set chain_index -1
foreach line $lines {
  if {[regexp {^(\d+) (\S+) (\d+)$} $line -> chain port count]} {
    lappend chains [list $chain $port {}]
    incr chain_index
  } elseif {[regexp {^  \d+ (\S+) (yes|no)$} $line -> name]} {
    set flops [lindex $chains $chain_index 2]
    lappend flops $name
    if {$name eq $drain_name} {
      lappend flops [$request_flop getName]
    }
    lset chains $chain_index 2 $flops
  }
}
set inserted 0
set chains_out [open $results/scan_chains_tree.txt w]
puts $chains_out "# chain clock flops"
puts $chains_out "#   position instance inverted"
foreach chain $chains {
  lassign $chain index port flops
  puts $chains_out "$index $port [llength $flops]"
  set position 0
  foreach name $flops {
    if {$name eq [$request_flop getName]} {
      incr inserted
    }
    puts $chains_out "  $position $name [expr {$position % 2 ? "no" : "yes"}]"
    incr position
  }
}
close $chains_out
if {$inserted != 1} {
  error "clear fix: $drain_name is in $inserted chains"
}

write_def $results/clear_connected.def

say ""
say "[llength $used] spares used, [llength $branches] branches, [llength $cuts] cuts, [llength $new_nets] new nets"
say "Result: [expr {$failing ? "fail" : "pass"}]"
close $report
if {$failing} {
  exit 1
}
