# ============================================================================
# repair_buffers.tcl
# Setup repair buffers traced to the nets that need them
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(REPAIR_LAYOUT)/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^((?:g_\w+\[\d+\]\.)?u_\w+)} $name -> unit]} {
    return $unit
  }
  return top
}

proc is_repair {inst} {
  regexp {^(rebuffer|split|remap)\d*} [$inst getName]
}

# A repair cell's source is the first driver upstream that is no repair
# cell. Its loads are the cells downstream of the repair cells on that net.
proc source_of {inst} {
  while {1} {
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return [list "" ""]
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [[$input getNet] getBTerms]
      return [list port [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "?"}]]
    }
    set cell [$driver getInst]
    if {![is_repair $cell]} {
      return [list $cell [[$input getNet] getName]]
    }
    set inst $cell
  }
}

proc load_units {inst} {
  set units {}
  set box [list inf inf -inf -inf]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    set output [$cell getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_repair $load]} {
        lappend queue $load
      } else {
        dict incr units [unit_of [$load getName]]
      }
    }
  }
  return [dict keys $units]
}

set by_source {}
set by_route {}
set total 0
foreach inst [$block getInsts] {
  if {![is_repair $inst]} continue
  incr total
  lassign [source_of $inst] source net
  set from [expr {$source eq "port" ? "port $net" : ($source eq "" ? "none" : [unit_of [$source getName]])}]
  set to [join [lsort [load_units $inst]] ,]
  dict incr by_source "$from $net"
  dict incr by_route "$from -> $to"
}

set report [open $::env(REPAIR_REPORT) w]
puts $report "Setup repair buffers (rebuffer, split, remap): $total"
puts $report ""
puts $report [format "%-60s %7s" "From unit to the units of its loads" buffers]
foreach {route count} [lsort -stride 2 -index 1 -integer -decreasing $by_route] {
  if {$count < 10} break
  puts $report [format "%-60s %7d" [string range $route 0 59] $count]
}
puts $report ""
puts $report [format "%-60s %7s" "Nets with the most repair cells" buffers]
set shown 0
foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $by_source] {
  if {[incr shown] > 25} break
  puts $report [format "%-60s %7d" [string range [string map {\\ {}} $source] 0 59] $count]
}
close $report
