# ============================================================================
# scan_swap.tcl
# DFFHQN flops swapped for their SDFH scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The database swaps masters only between cells of the same pins, so each
# flop is made anew as its twin under the same name, in the same fence
# group, on the same D, CLK and QN nets. SE and SI stay open until the
# chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: $master_name has no scan twin"
  }

  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}

# ----------------------------------------------------------------------------
# Every register scannable
# ----------------------------------------------------------------------------
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] &&
      ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend others "[$inst getName] ([$master getName])"
  }
}
if {[llength $others]} {
  error "scan_swap: [llength $others] registers have no scan twin: [lrange $others 0 9]"
}
puts "Scan swap: $swapped flops now SDFH"
