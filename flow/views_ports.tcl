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
proc write_port_figures {path groups} {
  set file [open $path w]
  puts $file "# port direction late early setup_slack hold_slack"
  foreach group $groups {
    foreach port [lsort -dictionary [lmap object [get_ports $group*] {get_full_name $object}]] {
      set object [get_ports $port]
      set direction [get_property $object direction]
      if {$direction eq "input"} {
        set late  [get_property $object required_max]
        set early [get_property $object required_min]
      } else {
        set late  [get_property $object arrival_max]
        set early [get_property $object arrival_min]
      }
      set figures {}
      foreach value [list $late $early [get_property $object slack_max] [get_property $object slack_min]] {
        if {[string is double -strict $value] && abs($value) < 1e9} {
          lappend figures [format %.2f $value]
        } else {
          lappend figures -
        }
      }
      puts $file [join [list $port $direction {*}$figures] " "]
    }
  }
  close $file
}

proc read_port_figures {path} {
  set figures {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || ![llength $line]} continue
    dict set figures [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $figures
}
