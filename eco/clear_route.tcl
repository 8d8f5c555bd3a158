# ============================================================================
# clear_route.tcl
# Scratch session routing the fix's branches on M1 to M3
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CLEAR_CUT_DEF)

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set report  [open $::env(CLEAR_ROUTE_REPORT) w]

proc say {text} {
  puts $::report $text
  puts $text
}

proc find_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    error "clear route: bad pin name $name"
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "clear route: no instance $inst_name"
  }
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    error "clear route: no pin $name"
  }
  return $pin
}

# ----------------------------------------------------------------------------
# Branch nets
# ----------------------------------------------------------------------------
# Each new load of an existing net is routed to its tap, a wired pin of that
# net, as a net of its own. Loads that share a tap share that net.
set edits [open $::env(CLEAR_EDITS)]
set branch_nets [dict create]
set routed_nets {}
set map [open $results/clear_branches.txt w]
puts $map "# branch net, the net it joins"
foreach line [split [read $edits] \n] {
  if {[lindex $line 0] eq "branch"} {
    lassign $line - target load_name tap_name
    set load [find_pin $load_name]
    set tap  [find_pin $tap_name]
    if {[[$load getNet] getName] ne [[$block findNet $target] getName]} {
      error "clear route: $load_name is not on $target"
    }
    if {![dict exists $branch_nets $tap_name]} {
      set name "clear_branch_[dict size $branch_nets]"
      set net [odb::dbNet_create $block $name]
      $tap disconnect
      $tap connect $net
      dict set branch_nets $tap_name $net
      lappend routed_nets $net
      puts $map "$name $target"
    }
    $load disconnect
    $load connect [dict get $branch_nets $tap_name]
  } elseif {[lindex $line 0] eq "new"} {
    lappend routed_nets [$block findNet [lindex $line 1]]
  }
}
close $edits
close $map

# ----------------------------------------------------------------------------
# Held shapes
# ----------------------------------------------------------------------------
# Every other net becomes special, with each of its shapes as a special wire
# of exactly its own size, so that the router neither moves nor removes it
# and keeps its spacing to it.
set names [lmap net $routed_nets {$net getName}]
set shape [odb::dbShape]
set held_shapes 0
foreach net [$block getNets] {
  if {[lsearch -exact $names [$net getName]] >= 0 || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
say "Scratch session: $held_shapes shapes held, [llength $routed_nets] nets to route"

# ----------------------------------------------------------------------------
# Routing of the branches and new nets alone, on M2 and M3 above the pins
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M3
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M3 \
  -output_drc $::env(CLEAR_ROUTE_DRC) -verbose 0

set failing 0
foreach net $routed_nets {
  if {[$net getWire] eq "NULL"} {
    say "FAIL  [$net getName] has no wiring"
    set failing 1
  }
}
# In this session a branch meets its tap, whose own wiring is held under the
# net that it joins, so the router counts that as a short, and the held
# pieces of a cut as under their minimum area. Those are no faults of the
# joined layout, which the database stage checks with the same rules.
set drc_lines 0
if {[file exists $::env(CLEAR_ROUTE_DRC)]} {
  set drc [open $::env(CLEAR_ROUTE_DRC)]
  set drc_lines [llength [regexp -all -inline {violation type} [read $drc]]]
  close $drc
}
say "Scratch session's rule markers: $drc_lines, judged again on the joined layout"

write_def $results/clear_branches.def
say "Result: [expr {$failing ? "fail" : "pass"}]"
close $report
if {$failing} {
  exit 1
}
