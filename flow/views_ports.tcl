# ============================================================================
# views_ports.tcl
# Port timing figures shared by the views check
# ============================================================================

# Port groups at which the views are judged
set port_groups {s_axis_vis_ m_axis_tile_ apb_ scan_}

# ----------------------------------------------------------------------------
# Figures of one design
# ----------------------------------------------------------------------------
# Each port of the groups gets a late and an early time in ps from its clock's
# edge at the source, taken ahead of the port's driving cell. For an input
# they are the latest and earliest arrival that its registers accept, which
# hold its setup and hold times. For an output they are its latest and
# earliest arrival, the clock-to-output times. Slacks follow, and a dash
# stands for a port with no timed path.
#
# An output that an input port reaches through gates alone (a reset gating a
# handshake) would take that input's delay, which counts from the mean
# register arrival in the block and from the view's late latency in the
# wrapper. Its clock-to-output times are therefore taken from the paths that
# start inside the design, and each path from an input port is written apart
# as its delay from pin to pin, latest only, since the block's constraints
# hold no early check on those paths.
proc output_figures {object delay} {
  set figures [list - -]
  set through {}
  foreach path_end [find_timing_paths -to $object -path_delay $delay -endpoint_path_count 20 \
    -unique_paths_to_endpoint] {
    set points [get_property $path_end points]
    set start [get_property $path_end startpoint]
    set arrival [get_property [lindex $points end] arrival]
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
      dict set through [get_full_name $start] [expr {$arrival - [get_property [lindex $points 0] arrival]}]
    } elseif {[lindex $figures 0] eq "-"} {
      set figures [list $arrival [get_property $path_end slack]]
    }
  }
  return [list $figures $through]
}

proc write_port_figures {path groups} {
  set file [open $path w]
  puts $file "# port direction late early setup_slack hold_slack"
  set through_lines {}
  foreach group $groups {
    foreach port [lsort -dictionary [lmap object [get_ports $group*] {get_full_name $object}]] {
      set object [get_ports $port]
      set direction [get_property $object direction]
      if {$direction eq "input"} {
        set values [list [get_property $object required_max] [get_property $object required_min] \
          [get_property $object slack_max] [get_property $object slack_min]]
      } else {
        lassign [output_figures $object max] late through
        lassign [output_figures $object min] early
        set values [list [lindex $late 0] [lindex $early 0] [lindex $late 1] [lindex $early 1]]
        dict for {start value} $through {
          lappend through_lines [format "through %s %s %.2f" $start $port $value]
        }
      }
      set figures {}
      foreach value $values {
        if {[string is double -strict $value] && abs($value) < 1e9} {
          lappend figures [format %.2f $value]
        } else {
          lappend figures -
        }
      }
      puts $file [join [list $port $direction {*}$figures] " "]
    }
  }
  foreach line $through_lines {
    puts $file $line
  }
  close $file
}

proc read_port_figures {path} {
  set figures {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string match "through *" $line] || ![llength $line]} continue
    dict set figures [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $figures
}

# Delays from input pins to output pins, as {from to} -> ps
proc read_through_figures {path} {
  set figures {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "through *" $line]} {
      dict set figures [lrange $line 1 2] [lindex $line 3]
    }
  }
  close $file
  return $figures
}
