# ============================================================================
# tree_options.tcl
# Tree builder options that laypnr adds
# ============================================================================

# laypnr's builder is kept from inverters, bounded in skew and, where a
# build sets one, given the leaf slew to aim at. OpenROAD's builder has none
# of these options.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -no_inverters -max_skew $::env(CLOCK_TREE_MAX_SKEW)]
if {$::env(CLOCK_TREE_MAX_SLEW) ne ""} {
  set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -max_slew $::env(CLOCK_TREE_MAX_SLEW)]
}
