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

set macro_pins {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_pins $pin
      dict set macro_names [get_full_name $pin] 1
    }
  }
}

# A spare flop is no sink while its clock pin is still on its own group's
# TIELO output. Once a fix has clocked it, it is timed like any other flop.
proc tied_spare {cell} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]
      || ![regexp {^spare_([a-z]+\d*_\d+)_[a-z0-9]+$} [$inst getName] -> group]} {
    return 0
  }
  set tie [$block findInst spare_${group}_tielo]
  set clock [$inst findITerm CLK]
  if {$tie eq "NULL" || ![string match TIELO* [[$tie getMaster] getName]] || $clock eq "NULL"} {
    return 0
  }
  set low [$tie findITerm L]
  return [expr {$low ne "NULL" && [$clock getNet] ne "NULL" && [$clock getNet] eq [$low getNet]}]
}

# The macros' clock pins are among the registers' clock pins as well, and
# are counted once, with the macros.
set sinks {}
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[dict exists $macro_names [get_full_name $pin]]} continue
  set cell [get_cells -of_objects $pin]
  if {[tied_spare $cell]} {
    incr spares
  } elseif {![passes_clock $cell]} {
    lappend sinks $pin
  }
}
set spare_note "$spares spare flops left out, their clock on their group's tie net"

# Spare flops that a fix has clocked are timed as sinks and named apart
set used_sinks {}
foreach pin $sinks {
  if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend used_sinks $pin
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Insertion delay is the late arrival of the rising edge at a sink, derates
# included. Skew is the spread of the sinks' arrivals midway between early
# and late, since the clock's variation is budgeted apart from it.
set insertion_rows {}
set skew_rows      {}
set details        {}
set ranges         [dict create]
set failures       0

foreach clock [all_clocks] {
  set name [get_name $clock]
  set head "($name ^) r "
  foreach scene {slow fast} {
    set late_arrivals {}
    set mid_arrivals  {}
    set sram          {}
    foreach pin [concat $sinks $macro_pins] {
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      set at [string first $head $text]
      if {$at < 0} continue
      if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
      set label [get_full_name $pin]
      lappend late_arrivals [list $late $label]
      lappend mid_arrivals [list [expr {($early + $late) / 2}] $label]
      if {$pin in $macro_pins} {
        lappend sram $late
      }
    }
    if {![llength $late_arrivals]} continue

    set late_arrivals [lsort -real -index 0 $late_arrivals]
    set mid_arrivals  [lsort -real -index 0 $mid_arrivals]
    set count [llength $late_arrivals]
    set total 0.0
    foreach item $late_arrivals {
      set total [expr {$total + [lindex $item 0]}]
    }
    set first [lindex $late_arrivals 0]
    set last  [lindex $late_arrivals end]
    set early_mid [lindex $mid_arrivals 0]
    set late_mid  [lindex $mid_arrivals end]
    set skew [expr {[lindex $late_mid 0] - [lindex $early_mid 0]}]
    dict set ranges $name $scene [list [lindex $first 0] [lindex $last 0] [lindex $early_mid 0] [lindex $late_mid 0]]

    set insertion_result pass
    if {[lindex $last 0] > $insertion_limit} {
      set insertion_result FAIL
      incr failures
    }
    set skew_result pass
    if {$skew > $skew_limit} {
      set skew_result FAIL
      incr failures
    }

    set sram_from -
    set sram_to   -
    if {[llength $sram]} {
      set sram_from [format %.1f [tcl::mathfunc::min {*}$sram]]
      set sram_to   [format %.1f [tcl::mathfunc::max {*}$sram]]
    }
    lappend insertion_rows [format "%-6s %-6s %7d %9.1f %9.1f %9.1f %9s %9s  %s" $name $scene $count \
      [lindex $first 0] [lindex $last 0] [expr {$total / $count}] $sram_from $sram_to $insertion_result]
    lappend skew_rows [format "%-6s %-6s %7d %9.1f %9.1f %9.1f  %s" $name $scene $count \
      [lindex $early_mid 0] [lindex $late_mid 0] $skew $skew_result]
    lappend details [format "%s %s insertion: shortest %.1f ps at %s, longest %.1f ps at %s" $name $scene \
      [lindex $first 0] [lindex $first 1] [lindex $last 0] [lindex $last 1]]
    lappend details [format "%s %s skew: earliest midpoint %.1f ps at %s, latest %.1f ps at %s" $name $scene \
      [lindex $early_mid 0] [lindex $early_mid 1] [lindex $late_mid 0] [lindex $late_mid 1]]
  }
}

# ----------------------------------------------------------------------------
# SRAM clock offset
# ----------------------------------------------------------------------------
# Each macro is clocked ahead of the registers that drive its inputs, which
# its hold needs and its input setup pays for. The offset is the earliest
# of those registers' late arrivals less the macro's own, at each corner,
# beside the skew of the registers alone.
proc late_arrival {pin scene head} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [list $early $late]
}

set offset_rows {}
set register_rows {}
foreach scene {slow fast} {
  set mids {}
  foreach pin $sinks {
    set arrival [late_arrival $pin $scene "(clk ^) r "]
    if {$arrival eq ""} continue
    lappend mids [list [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}] [get_full_name $pin]]
  }
  if {[llength $mids]} {
    set mids [lsort -real -index 0 $mids]
    lassign [lindex $mids 0] earliest earliest_pin
    lassign [lindex $mids end] latest latest_pin
    lappend register_rows [format "%-6s %7d %9.1f %9.1f %9.1f  %s, %s" $scene [llength $mids] \
      $earliest $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
  }
}
foreach pin $macro_pins {
  set macro [get_cells -of_objects $pin]
  set drivers {}
  foreach input [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $input is_clock]} continue
    foreach start [get_fanin -to $input -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      set cell [get_cells -of_objects $start]
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
      foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"] {
        dict set drivers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  set row [format "%-34s %7d" [get_full_name $macro] [dict size $drivers]]
  foreach scene {slow fast} {
    set own [late_arrival $pin $scene "(clk ^) r "]
    set earliest inf
    dict for {name clock_pin} $drivers {
      set arrival [late_arrival $clock_pin $scene "(clk ^) r "]
      if {$arrival ne ""} {
        set earliest [expr {min($earliest, [lindex $arrival 1])}]
      }
    }
    if {$own eq "" || $earliest == inf} {
      append row [format " %9s %9s" - -]
    } else {
      append row [format " %9.1f %9.1f" [lindex $own 1] [expr {$earliest - [lindex $own 1]}]]
    }
  }
  lappend offset_rows $row
}

# ----------------------------------------------------------------------------
# Spare flops clocked by a fix
# ----------------------------------------------------------------------------
set used_rows {}
foreach pin $used_sinks {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach scene {slow fast} {
      set arrival [late_arrival $pin $scene "($name ^) r "]
      if {$arrival eq "" || ![dict exists $ranges $name $scene]} continue
      lassign $arrival early late
      lassign [dict get $ranges $name $scene] shortest longest earliest latest
      lappend used_rows [format "%-28s %-6s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" [get_full_name $pin] $name \
        $scene $late $shortest $longest [expr {($early + $late) / 2}] $earliest $latest]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(CLOCK_CHECK_REPORT) w]
puts $report [format "Clock insertion delay and skew, %s/%s, limits %s ps and %s ps" \
  [file tail $::env(RESULTS_DIR)] $stage $insertion_limit $skew_limit]
puts $report ""
puts $report "Sinks: [llength $sinks] register clock pins and [llength $macro_pins] SRAM clock pins, $spare_note"
puts $report ""
puts $report "Insertion delay, late arrival at every sink, SRAM clock pins included (ps)"
puts $report ""
puts $report [format "%-6s %-6s %7s %9s %9s %9s %9s %9s  %s" \
  clock corner sinks shortest longest mean "SRAM from" "SRAM to" result]
puts $report [join $insertion_rows \n]
puts $report ""
puts $report "Skew, spread of the midpoint between early and late arrival (ps)"
puts $report ""
puts $report [format "%-6s %-6s %7s %9s %9s %9s  %s" clock corner sinks earliest latest skew result]
puts $report [join $skew_rows \n]
puts $report ""
puts $report "Skew of the registers alone, SRAM clock pins aside (ps)"
puts $report ""
puts $report [format "%-6s %7s %9s %9s %9s  %s" corner sinks earliest latest skew "earliest and latest register"]
puts $report [join $register_rows \n]
puts $report ""
puts $report "SRAM clock offset: the macro's late arrival and the earliest late arrival of the registers"
puts $report "that drive its inputs, less the macro's (ps)"
puts $report ""
puts $report [format "%-34s %7s %9s %9s %9s %9s" macro drivers "SS clock" "SS offset" "FF clock" "FF offset"]
puts $report [join $offset_rows \n]
puts $report ""
puts $report [join $details \n]
if {[llength $used_sinks]} {
  puts $report ""
  puts $report "Spare flops clocked by a fix: late arrival and midpoint against the clock's range (ps)"
  puts $report ""
  puts $report [format "%-28s %-6s %-6s %9s %9s %9s %9s %9s %9s" sink clock corner late shortest longest \
    midpoint earliest latest]
  puts $report [join $used_rows \n]
}
close $report

if {$failures} {
  error "clock_check: $failures limits exceeded, listed in [file tail $::env(CLOCK_CHECK_REPORT)]"
}
puts "Clock check: every sink within $insertion_limit ps of insertion delay and $skew_limit ps of skew; $spare_note"
