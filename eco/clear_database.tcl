# ============================================================================
# clear_database.tcl
# Fixed database from the spliced DEF, with its checks
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CLEAR_SPLICED_DEF)

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)

# The release's database made the supply pins after the signal pins, and the
# abstract lists pins in the database's order, so the supply pins that the
# DEF reader makes first are made again at the end
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "clear database: no supply pin $name"
  }
  set net     [$bterm getNet]
  set sigtype [$bterm getSigType]
  set iotype  [$bterm getIoType]
  set special [$bterm isSpecial]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $sigtype
  $bterm setIoType $iotype
  if {$special} {
    $bterm setSpecial
  }
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus $status
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
  }
}

# A DEF carries no dont_touch, so the spare gates, ties and tie nets take it
# again as they had it from their creation
set held 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_.*_(inv|buf|nand|nor|aoi|oai|xor|tie)[^_]*$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Clear database: $held spare gates and ties dont_touch"

write_db $results/6_1_fill.odb

# The router's rule check over every pin of the fix and 5 um around them
set edits [open $::env(CLEAR_EDITS)]
set box {}
foreach line [split [read $edits] \n] {
  if {[lindex $line 0] ne "pin"} continue
  lassign $line - - - x1 y1 x2 y2
  if {$box eq {}} {
    set box [list $x1 $y1 $x2 $y2]
  } else {
    lassign $box bx1 by1 bx2 by2
    set box [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
  }
}
close $edits
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
lassign $box x1 y1 x2 y2
drt::check_drc -output_file $::env(CLEAR_DRC_REPORT) \
  -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
set report [open $::env(CLEAR_DRC_REPORT)]
set violations [llength [regexp -all -inline {violation type} [read $report]]]
close $report
puts "Clear database: $violations rule violations within 5 um of the fix's pins"
if {$violations > 0} {
  exit 1
}
