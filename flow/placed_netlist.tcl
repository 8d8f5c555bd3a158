# ============================================================================
# placed_netlist.tcl
# Placed netlist, and a copy without scan outputs
# ============================================================================

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells without logic
# ----------------------------------------------------------------------------
# Taps, fillers and decaps have no timing view and no signal pin, so both
# netlists leave them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(PLACED_NETLIST)

# ----------------------------------------------------------------------------
# Copy without scan outputs
# ----------------------------------------------------------------------------
# The RTL ties scan_out to zero, while the stitched chains drive it from
# their last flops. The copy drops these ports, so the chains' own nets stay
# inside and every other port is compared with the RTL.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "placed_netlist: no scan_out port in $::env(PLACED_DB)"
}

write_verilog -remove_cells $physical $::env(SCAN_FREE_NETLIST)
puts "Placed netlist: $removed scan outputs taken off the copy"
