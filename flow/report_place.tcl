# ============================================================================
# report_place.tcl
# Unit sizes, flavours and congestion of the first placement
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)

read_db $results/3_3_place_gp.odb
source $platform/setRC.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $reports/3_3_place_gp_units.rpt w]

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------
# A cell belongs to the unit whose instance path begins its name; buffers of
# the placement and the scan_en tree belong to no unit.
set units {u_vis_in u_geometry u_state_file g_lane[0] g_lane[1] g_tile u_drain u_ctrl u_apb u_facet_table u_reset_sync other}
foreach unit $units {
  set cells($unit) 0
  set flops($unit) 0
  set area($unit)  0.0
}
set slvt 0
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  set owner other
  foreach unit $units {
    if {[string first $unit $name] == 0} {
      set owner $unit
      break
    }
  }
  incr cells($owner)
  incr total
  set area($owner) [expr {$area($owner) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isSequential]} {
    incr flops($owner)
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

puts $report [format "%-16s %8s %8s %10s" unit cells flops "area um2"]
foreach unit $units {
  puts $report [format "%-16s %8d %8d %10.1f" $unit $cells($unit) $flops($unit) $area($unit)]
}
puts $report [format "SLVT cells: %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
close $report

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A trial global route of the unlegalized placement, on the signal layers
# and with the platform's track allowance, which is not saved.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $reports/3_3_place_gp_congestion.rpt -verbose
