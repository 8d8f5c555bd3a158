# ============================================================================
# views_check.tcl
# Liberty and LEF views timed against the block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/views_ports.tcl

set views   $::env(VIEWS_DIR)
set mode    $::env(VIEWS_MODE)
set corner  $::env(CORNERS)
set liberty $::env(VIEWS_LIBERTY)
set report  $::env(VIEWS_CHECK_REPORT)

# A view may differ from the block by 10 ps at any port figure. The view
# gives each input pin its whole net as a lumped load, which the top's driver
# sees without the wire's resistance, and on the long scan input nets (16 to
# 18 fF) that moves setup and hold by up to about 5 ps. A view of the wrong
# corner, or one whose arcs lost the 5% derate, is off by 20 ps or more.
set tolerance 10.0

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $views/frg_slice.lef
read_liberty -corner $corner $liberty

# ----------------------------------------------------------------------------
# One-instance wrapper
# ----------------------------------------------------------------------------
# The wrapper has the ports of the sign-off netlist, each tied to the pin of
# the same name on one instance of the slice.
set netlist [open $views/frg_slice.v]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[llength $declarations]} {
    break
  }
}
close $netlist

set names [lmap declaration $declarations {lindex $declaration 2}]
set wrapper [file rootname $report]_wrapper.v
set file [open $wrapper w]
puts $file "module frg_slice_wrapper ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $file "  $direction $range $name;"
}
puts $file "  frg_slice u_slice ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design frg_slice_wrapper

# ----------------------------------------------------------------------------
# Pins of the netlist, LEF and Liberty
# ----------------------------------------------------------------------------
set netlist_pins {}
foreach declaration $declarations {
  lassign $declaration direction range name
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend netlist_pins "$name\[$bit\]"
    }
  } else {
    lappend netlist_pins $name
  }
}
set lef_pins {}
foreach mterm [[[ord::get_db] findMaster frg_slice] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set pin_faults {}
foreach pin [lsort $netlist_pins] {
  if {$pin ni $lef_pins} {
    lappend pin_faults "$pin has no LEF pin"
  } elseif {[get_property [get_pins u_slice/$pin] liberty_port] eq ""} {
    lappend pin_faults "$pin has no Liberty pin"
  }
}
foreach pin $lef_pins {
  if {$pin ni $netlist_pins} {
    lappend pin_faults "LEF pin $pin is no port of the netlist"
  }
}

# ----------------------------------------------------------------------------
# Constraints of the view's mode
# ----------------------------------------------------------------------------
# Clocks, derates, case analysis, driving cells, loads and port delays are
# taken from the hand-off SDC of the mode. Its exceptions name the slice's own
# cells and are left out.
set file [open $views/frg_slice_$mode.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set port_delays {}
set uncertainties {}
foreach command [split $text \n] {
  switch [lindex [split $command] 0] {
    create_clock - set_propagated_clock - set_timing_derate - set_case_analysis - set_driving_cell - set_load {
      eval $command
    }
    set_clock_uncertainty {
      eval $command
      lappend uncertainties $command
    }
    set_input_delay - set_output_delay {
      lappend port_delays $command
    }
  }
}

# The budgets count from the slice's clock arrival at its registers, which
# the view states as the arrival at its clock pin and the tree behind it. A
# virtual clock of each real one carries that latency, early and late, and
# the port delays are set on it in place of the slice's reference pin.
set latency {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  with_output_to_variable text {report_clock_latency -clocks $clock -include_internal_latency -digits 3}
  if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $text -> early late]} {
    error "views_check: no clock latency of $name through the view"
  }
  dict set latency $name [list $early $late]
  create_clock -name outside_$name -period [get_property $clock period]
  set_clock_latency -min $early [get_clocks outside_$name]
  set_clock_latency -max $late  [get_clocks outside_$name]
}
foreach command $uncertainties {
  regsub {(\S+)$} $command {[get_clocks outside_\1]} command
  eval $command
}

foreach command $port_delays {
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command {} command
  regsub {\-clock \[get_clocks \{(\w+)\}\]} $command {-clock [get_clocks {outside_\1}]} command
  eval $command
}

# ----------------------------------------------------------------------------
# Comparison with the block
# ----------------------------------------------------------------------------
set figures_file [file rootname $report]_ports.txt
write_port_figures $figures_file $port_groups
set view  [read_port_figures $figures_file]
set block [read_port_figures $::env(VIEWS_BLOCK_PORTS)]

# A difference is the view's time against the block's, positive where the
# view is the more pessimistic: a longer setup, hold or late clock-to-output
# time, or a shorter early clock-to-output time.
set kinds {setup hold late early}
set rows {}
set beyond 0
set missing {}
foreach group $port_groups {
  set worst [dict create]
  foreach kind $kinds {
    dict set worst $kind [list 0.0 -]
  }
  set slack [dict create block_setup - block_hold - view_setup - view_hold -]
  set count 0
  dict for {port block_figures} $block {
    if {![string match $group* $port]} continue
    incr count
    if {![dict exists $view $port]} {
      lappend missing "$port is missing from the wrapper"
      continue
    }
    lassign $block_figures direction block_late block_early block_setup block_hold
    lassign [dict get $view $port] view_direction view_late view_early view_setup view_hold
    foreach {side setup hold} [list block $block_setup $block_hold view $view_setup $view_hold] {
      foreach {name value} [list setup $setup hold $hold] {
        if {$value ne "-" && ([dict get $slack ${side}_$name] eq "-" || $value < [dict get $slack ${side}_$name])} {
          dict set slack ${side}_$name $value
        }
      }
    }
    if {$direction eq "input"} {
      set pairs [list setup $block_late $view_late -1 hold $block_early $view_early 1]
    } else {
      set pairs [list late $block_late $view_late 1 early $block_early $view_early -1]
    }
    foreach {kind block_value view_value sign} $pairs {
      if {$block_value eq "-" && $view_value eq "-"} continue
      if {$block_value eq "-" || $view_value eq "-"} {
        lappend missing "$port $kind is timed in the [expr {$block_value eq "-" ? "view" : "block"}] alone"
        continue
      }
      set difference [expr {$sign * ($view_value - $block_value)}]
      lassign [dict get $worst $kind] worst_value worst_port
      if {$worst_port eq "-" || abs($difference) > abs($worst_value)} {
        dict set worst $kind [list $difference $port]
      }
      if {abs($difference) > $tolerance} {
        incr beyond
      }
    }
  }
  lappend rows [list $group $count $worst $slack]
}

# Paths from input pins to outputs, each judged by its delay from pin to pin
set view_through  [read_through_figures $figures_file]
set block_through [read_through_figures $::env(VIEWS_BLOCK_PORTS)]
set through_rows {}
foreach key [lsort -unique [concat [dict keys $view_through] [dict keys $block_through]]] {
  if {![dict exists $view_through $key] || ![dict exists $block_through $key]} {
    set side [expr {[dict exists $view_through $key] ? "view" : "block"}]
    lappend missing "path [join $key { to }] is timed in the $side alone"
    continue
  }
  set difference [expr {[dict get $view_through $key] - [dict get $block_through $key]}]
  lappend through_rows [list {*}$key [dict get $block_through $key] [dict get $view_through $key] $difference]
  if {abs($difference) > $tolerance} {
    incr beyond
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc difference_text {entry} {
  lassign $entry value port
  if {$port eq "-"} {
    return -
  }
  return [format %+.1f $value]
}

set mean {}
set file [open $::env(VIEWS_BLOCK_PORTS)]
foreach line [split [read $file] \n] {
  if {[regexp {^# clock (\S+) mean_arrival (\S+)} $line -> clock value]} {
    dict set mean $clock $value
  }
}
close $file

set out [open $report w]
puts $out "Views check in $mode at the $corner corner: [file tail $liberty] in a one-instance wrapper, with"
puts $out "the LEF abstract, against the ECO stage's layout with its own parasitics and the $mode constraints"
puts $out ""
puts $out [format "Pins: %d in the netlist, %d in the LEF, %d faults between them and the Liberty view" \
  [llength $netlist_pins] [llength $lef_pins] [llength $pin_faults]]
puts $out ""
puts $out "Differences in ps, view against block, positive where the view is the more pessimistic."
puts $out "Inputs give setup and hold times, outputs the latest and earliest clock-to-output times of the"
puts $out "paths that start inside the slice."
puts $out [format "Tolerance %.1f ps at every port figure. The view's lumped input loads move the long" $tolerance]
puts $out "scan inputs by up to about 5 ps, where a wrong corner or a lost derate moves figures 20 ps or more."
puts $out "Worst slack of each group under the sign-off budgets, block/view: the block's counts from its"
puts $out "reference register, the view's from the latency that it states."
puts $out ""
puts $out [format "%-14s %6s %8s %8s %10s %10s %17s %17s" group ports setup hold "c2o late" "c2o early" \
  "setup slack b/v" "hold slack b/v"]
foreach row $rows {
  lassign $row group count worst slack
  puts $out [format "%-14s %6d %8s %8s %10s %10s %8s/%-8s %8s/%-8s" $group $count \
    [difference_text [dict get $worst setup]] [difference_text [dict get $worst hold]] \
    [difference_text [dict get $worst late]] [difference_text [dict get $worst early]] \
    [dict get $slack block_setup] [dict get $slack view_setup] \
    [dict get $slack block_hold] [dict get $slack view_hold]]
}
puts $out ""
puts $out "Worst port of each figure"
set labels {setup setup hold hold late "c2o late" early "c2o early"}
foreach row $rows {
  lassign $row group count worst
  foreach kind $kinds {
    lassign [dict get $worst $kind] value port
    if {$port ne "-"} {
      puts $out [format "  %-14s %-9s %+7.1f  %s" $group [dict get $labels $kind] $value $port]
    }
  }
}
puts $out ""
puts $out "Paths from input pins to outputs, latest delay from pin to pin in ps"
foreach row $through_rows {
  lassign $row from to block_value view_value difference
  puts $out [format "  %-10s %-20s block %8.1f  view %8.1f  %+7.1f" $from $to $block_value $view_value $difference]
}
if {![llength $through_rows]} {
  puts $out "  none"
}
puts $out ""
puts $out "Clock latency in ps that the view states (early, late) and the block's mean arrival at its registers"
dict for {clock pair} $latency {
  puts $out [format "  %-6s %8.1f %8.1f   mean %s" $clock {*}$pair \
    [expr {[dict exists $mean $clock] ? [dict get $mean $clock] : "-"}]]
}
puts $out ""
foreach fault [concat $pin_faults $missing] {
  puts $out "  $fault"
}
set faults [expr {[llength $pin_faults] + [llength $missing]}]
if {$beyond || $faults} {
  set reasons {}
  if {$beyond} {
    lappend reasons [format "%d figures beyond the tolerance of %.1f ps" $beyond $tolerance]
  }
  if {$faults} {
    lappend reasons "$faults pins or figures missing"
  }
  puts $out "VIEWS CHECK FAIL: [join $reasons {, }]"
} else {
  puts $out "VIEWS CHECK PASS"
}
close $out

if {$beyond || $faults} {
  error "views_check: [file tail $liberty] differs from the block in $mode at the $corner corner"
}
