# ============================================================================
# clear_timing.tcl
# Timing of the fixed database and of the fix's paths
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set block  [ord::get_db_block]
set report [open $::env(CLEAR_TIMING_REPORT) w]

proc say {text} {
  puts $::report $text
  puts $text
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "clear timing: no net $name"
  }
  return $net
}

proc only_load {name} {
  set loads {}
  foreach pin [[net_named $name] getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc slack_of {delay scene args} {
  with_output_to_variable text {report_checks -path_delay $delay -scenes $scene {*}$args -format end -digits 1}
  if {![regexp {(-?[0-9.]+)\s+\(?(MET|VIOLATED)\)?} $text -> slack]} {
    error "clear timing: no slack in the report of $args"
  }
  return $slack
}

# The fix's points, by the nets that it made
set request_flop [[[net_named clear_request_n] getFirstOutput] getInst]
set set_pin      [lsearch -inline -not [only_load clear_set] NULL]
set start_pin    [only_load clear_start_open]
set chain_next   ""
foreach pin [only_load clear_request_n] {
  if {[[$pin getMTerm] getName] eq "SI"} {
    set chain_next $pin
  }
}

say "Fixed database timing, slack in ps"
say ""
say [format "  %-26s %10s" "path" "slack"]
foreach {label delay scene args} [list \
  "clearing_q set, SS"       max slow [list -through $set_pin] \
  "start block, SS"          max slow [list -through $start_pin] \
  "start block, FF hold"     min fast [list -through $start_pin] \
  "request D, SS"            max slow [list -to [$request_flop findITerm D]] \
  "request D, FF hold"       min fast [list -to [$request_flop findITerm D]] \
  "scan link in, FF hold"    min fast [list -to [$request_flop findITerm SI]] \
  "scan link out, FF hold"   min fast [list -to $chain_next]] {
  say [format "  %-26s %10s" $label [slack_of $delay $scene {*}$args]]
}

# Each used gate in series on its worst path at SS: the wire into it, its own
# delay and the wire out to its load, the cost of a spare under the fix's
# routing limits
say ""
say "Spares in series at SS, delay in ps"
say [format "  %-26s %8s %8s %8s %8s" "spare" "wire in" "cell" "wire out" "in all"]
set spares [open $::env(CLEAR_SPARES)]
foreach line [split [read $spares] \n] {
  lassign $line name cell
  if {$name eq "" || [string match #* $name] || [string match SDF* $cell]} continue
  with_output_to_variable text {report_checks -through [[$block findInst $name] findITerm Y] -path_delay max \
    -scenes slow -format full -fields {input_pins} -digits 1}
  set rows [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s} $text]
  set wire_in ""
  set cell_delay ""
  set wire_out ""
  foreach {- delay pin} $rows {
    if {$cell_delay ne "" && $wire_out eq ""} {
      set wire_out $delay
    }
    if {$pin eq "$name/Y"} {
      set cell_delay $delay
    } elseif {[string match "$name/*" $pin]} {
      set wire_in $delay
    }
  }
  if {$wire_in eq "" || $cell_delay eq "" || $wire_out eq ""} {
    error "clear timing: no path through $name"
  }
  say [format "  %-26s %8.1f %8.1f %8.1f %8.1f" $name $wire_in $cell_delay $wire_out \
    [expr {$wire_in + $cell_delay + $wire_out}]]
}
close $spares

say ""
say "Whole design"
foreach scene {slow fast} {
  say [format "  %-6s setup %8.1f ps, hold %8.1f ps" $scene \
    [expr {[worst_slack -max -scene $scene]}] [expr {[worst_slack -min -scene $scene]}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
close $report
