# ============================================================================
# views_spares.tcl
# List of spare cells for the hand-off views
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spares that a fix has put to use, with the fix's name, when given
set used [dict create]
if {[info exists ::env(VIEWS_SPARES_USED)]} {
  set file [open $::env(VIEWS_SPARES_USED)]
  foreach line [split [read $file] \n] {
    if {[llength $line] >= 1 && ![string match #* $line]} {
      dict set used [lindex $line 0] $::env(VIEWS_SPARES_FIX)
    }
  }
  close $file
}

# One line per spare: its name, cell, lower-left corner in um, orientation,
# group and region, and the fix that uses it where a fix is given, sorted by
# name
set lines {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+[0-9]*)_([0-9]+)_[a-z0-9]+$} [$inst getName] -> region group]} continue
  lassign [$inst getLocation] x y
  set line [format "%s,%s,%.3f,%.3f,%s,spare_%s_%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $region $group $region]
  if {[info exists ::env(VIEWS_SPARES_USED)]} {
    append line "," [expr {[dict exists $used [$inst getName]] ? [dict get $used [$inst getName]] : ""}]
  }
  lappend lines $line
}
if {![llength $lines]} {
  error "views_spares: no spare cells in the database"
}

set file [open $::env(VIEWS_SPARES) w]
puts $file "name,cell,x_um,y_um,orientation,group,region[expr {[info exists ::env(VIEWS_SPARES_USED)] ? ",fix" : ""}]"
foreach line [lsort $lines] {
  puts $file $line
}
close $file
if {[info exists ::env(VIEWS_SPARES_USED)] && [dict size $used] != [llength [lsearch -all $lines *,$::env(VIEWS_SPARES_FIX)]]} {
  error "views_spares: [dict size $used] spares listed as used, not all found"
}
puts "Spare list: [llength $lines] cells, [dict size $used] used by a fix"
