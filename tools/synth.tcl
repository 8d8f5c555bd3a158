# ============================================================================
# synth.tcl
# Synthesis of frg_slice for the layout flow
# ============================================================================

set platform   $::env(PLATFORM_DIR)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist] $report_dir

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first flavour named gives the flops and clock buffers, so LVT leads and
# SLVT is only a choice for late paths.
foreach flavour $::env(ASAP7_USE_VT) {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/$::env(SRAM_MACRO).lib

# Plain DFFHQN flops only, since each is swapped for its SDFH scan twin
# after the floorplan and DFFHQx4 has none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDF* ICGx*DC_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top frg_slice $::env(RTL_FILES)

# Registers keep their names and polarity, so that equivalence and the
# register-transfer checks pair them with the source one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The data-path units stay as modules, optimised across their borders, so
# that each cell carries its unit's instance path in the flat netlist for the
# floorplan's regions. The register units are flattened because the
# constraints name their crossing flops by flat path.
set_keep_hierarchy -across frg_vis_in frg_geometry frg_state_file frg_lane frg_tile frg_drain frg_ctrl

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
# The inner stages guide the equivalence check of the placed netlist, which
# finds no relation between the registers without them.
synthesize -effort high -stages $::env(SYNTH_STAGES)

report_results                  > $report_dir/results.txt
report_cell_usage               > $report_dir/cells_by_module.txt
report_cell_usage -flat         > $report_dir/cells.txt
report_estimate -path_count 4   > $report_dir/estimate.txt
write_netlist -flat -paths $netlist
