# ============================================================================
# views_spares.tcl
# List of spare cells for the hand-off views
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One line per spare: its name, cell, lower-left corner in um, orientation,
# group and region, sorted by name
set lines {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+[0-9]*)_([0-9]+)_[a-z0-9]+$} [$inst getName] -> region group]} continue
  lassign [$inst getLocation] x y
  lappend lines [format "%s,%s,%.3f,%.3f,%s,spare_%s_%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $region $group $region]
}
if {![llength $lines]} {
  error "views_spares: no spare cells in the database"
}

set file [open $::env(VIEWS_SPARES) w]
puts $file "name,cell,x_um,y_um,orientation,group,region"
foreach line [lsort $lines] {
  puts $file $line
}
close $file
puts "Spare list: [llength $lines] cells"
