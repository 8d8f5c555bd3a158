# ============================================================================
# clock_check.tcl
# Clock insertion delay and skew at every sink
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CLOCK_CHECK_STAGE)] ? $::env(CLOCK_CHECK_STAGE) : "6_final"}]
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# The routed stages have extracted parasitics, and the others are estimated
# from their global routes or their placement.
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit      $::env(CLOCK_SKEW_LIMIT)

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# A sink is a register's clock pin or a macro's clock pin. Clock gates pass
# the clock on, so they are no sinks.
proc passes_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $pin is_clock]} {
      return 1
    }
  }
  return 0
}

set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![passes_clock [get_cells -of_objects $pin]]} {
    lappend sinks $pin
  }
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Insertion delay is the late arrival of the rising edge at a sink, derates
# included. Skew is the spread of the sinks' arrivals midway between early
# and late, since the clock's variation is budgeted apart from it.
set report [open $::env(CLOCK_CHECK_REPORT) w]
puts $report [format "Clock insertion delay and skew, %s, limits %s ps and %s ps" $stage $insertion_limit $skew_limit]
puts $report ""
puts $report [format "%-6s %-6s %7s %10s %10s %8s %10s %10s  %s" \
  clock corner sinks "first ps" "last ps" "skew ps" "SRAM from" "SRAM to" result]

set failures 0
set details {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set head "($name ^) r "
  foreach scene {slow fast} {
    set latest {}
    set middle {}
    set sram {}
    foreach pin [concat $sinks $macro_pins] {
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      set at [string first $head $text]
      if {$at < 0} continue
      if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
      set label [get_full_name $pin]
      lappend latest [list $late $label]
      lappend middle [list [expr {($early + $late) / 2}] $label]
      if {$pin in $macro_pins} {
        lappend sram $late
      }
    }
    if {![llength $latest]} continue

    set latest [lsort -real -index 0 $latest]
    set middle [lsort -real -index 0 $middle]
    set first [lindex $latest 0 0]
    set last  [lindex $latest end 0]
    set skew  [expr {[lindex $middle end 0] - [lindex $middle 0 0]}]
    set result pass
    if {$last > $insertion_limit || $skew > $skew_limit} {
      set result FAIL
      incr failures
    }
    set sram_from -
    set sram_to   -
    if {[llength $sram]} {
      set sram_from [format %.1f [tcl::mathfunc::min {*}$sram]]
      set sram_to   [format %.1f [tcl::mathfunc::max {*}$sram]]
    }
    puts $report [format "%-6s %-6s %7d %10.1f %10.1f %8.1f %10s %10s  %s" $name $scene [llength $latest] \
      $first $last $skew $sram_from $sram_to $result]
    lappend details [format "%s %s: latest %s (%.1f ps), earliest %s (%.1f ps)" $name $scene \
      [lindex $latest end 1] $last [lindex $middle 0 1] [lindex $middle 0 0]]
  }
}

puts $report ""
puts $report [join $details \n]
close $report

if {$failures} {
  error "clock_check: $failures clock and corner pairs exceed the limits, listed in [file tail $::env(CLOCK_CHECK_REPORT)]"
}
puts "Clock check: every sink within $insertion_limit ps of insertion delay and $skew_limit ps of skew"
