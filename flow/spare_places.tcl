# ============================================================================
# spare_places.tcl
# Spare cells fixed and recorded after detailed placement
# ============================================================================

# The detailed placement's improvement and mirroring, and every later
# legalization, move a dont_touch cell as they move any other, so every
# spare is held fixed and its place recorded for the spare report.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set record [open $::env(RESULTS_DIR)/3_5_spare_places.txt w]
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts $record [format "%-28s %-20s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  incr spares
}
close $record

set expected [expr {$::env(SPARE_GROUPS) * 17}]
if {$spares != $expected} {
  error "spare_places: $spares spare cells, $expected planned"
}
puts "Spare places: $spares cells fixed and recorded"
