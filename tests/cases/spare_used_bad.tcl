# ============================================================================
# spare_used_bad.tcl
# Faulty lists of used spares for a fixed database
# ============================================================================

# Each list is written beside its faults, as the text that the spare report
# must print for each. The fix's own list is read, never changed.
read_db $::env(SPARE_USED_SOURCE)

set block [ord::get_db_block]
set dir   $::env(SPARE_USED_DIR)

set used {}
set file [open $::env(SPARE_USED)]
while {[gets $file line] >= 0} {
  if {[string match "#*" [string trim $line]] || [llength $line] == 0} continue
  lappend used [lindex $line 0]
}
close $file

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare_used_bad: no $name in the database"
  }
  return $inst
}

proc write_list {path names} {
  set file [open $path w]
  puts $file "# spare cell"
  foreach name $names {
    puts $file "$name [[[spare $name] getMaster] getName]"
  }
  close $file
}

# ----------------------------------------------------------------------------
# A used gate left out, an unused gate and an unused tie cell listed
# ----------------------------------------------------------------------------
# The gate left out is the last listed one with inputs, and the others are
# taken from its own group.
set omitted ""
foreach name $used {
  set inst [spare $name]
  if {[[$inst getMaster] isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set omitted $inst
    }
  }
}
if {$omitted eq ""} {
  error "spare_used_bad: no used gate in $::env(SPARE_USED)"
}
regexp {^(spare_\w+_\d+)_} [$omitted getName] -> group
set tie_net [[[spare ${group}_tielo] findITerm L] getNet]

set faults [open $dir/omitted.faults w]
foreach iterm [$omitted getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
  set pin "[$omitted getName] [[$iterm getMTerm] getName]"
  if {[$iterm isInputSignal] && $net ne $tie_net} {
    puts $faults "spare input: $pin is on net [$net getName], not its group's tie net"
  } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
    puts $faults "spare load: $pin drives net [$net getName] to"
  }
}

set unused ""
foreach role {nor1 aoi22 oai22 xor2 buf2 buf4 inv1} {
  set name ${group}_$role
  if {$name ni $used} {
    set unused $name
    break
  }
}
if {$unused eq "" || "${group}_tiehi" in $used} {
  error "spare_used_bad: group $group has no unused gate or its tiehi is used"
}
puts $faults "spare used: $unused is listed, but all its inputs are on its group's tie net"
puts $faults "spare used: ${group}_tiehi is listed, but drives no input of a listed spare"
close $faults

set names [lsearch -all -inline -not -exact $used [$omitted getName]]
write_list $dir/omitted.txt [concat $names [list $unused ${group}_tiehi]]
puts "Faulty list: [$omitted getName] left out, $unused and ${group}_tiehi listed"

# ----------------------------------------------------------------------------
# A tie cell that drives a used input, unlisted and listed
# ----------------------------------------------------------------------------
# In a copy of the database the group's TIEHI drives an input of the unused
# gate, which both lists name. Unlisted, the tie cell drives a load; listed,
# it must be accepted.
set gate [spare $unused]
set tiehi [spare ${group}_tiehi]
foreach inst [list $gate $tiehi] {
  $inst setDoNotTouch 0
}
$tie_net setDoNotTouch 0
set input ""
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $tie_net} {
    set input $iterm
    break
  }
}
set high [odb::dbNet_create $block spare_used_bad_high]
$input disconnect
$input connect $high
[$tiehi findITerm H] connect $high

set faults [open $dir/tie.faults w]
puts $faults "spare load: ${group}_tiehi H drives net spare_used_bad_high to $unused [[$input getMTerm] getName]"
close $faults
write_list $dir/tie.txt [concat $used [list $unused]]
write_list $dir/tie_listed.txt [concat $used [list $unused ${group}_tiehi]]
puts "Faulty copy: ${group}_tiehi drives $unused [[$input getMTerm] getName]"

write_db $dir/6_final.odb
