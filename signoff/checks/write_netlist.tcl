# ============================================================================
# write_netlist.tcl
# Netlist of a layout database, without physical-only cells
# ============================================================================

read_db $::env(NETLIST_DB)

# ----------------------------------------------------------------------------
# Physical-only masters
# ----------------------------------------------------------------------------
# Taps, fillers and decaps have no signal pins and no function to simulate.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
