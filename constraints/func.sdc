# ============================================================================
# func.sdc
# Functional mode constraints of frg_slice
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry 10% either way in
# place of a slow and a fast view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in this mode, so every scan flop captures its D input,
# the clock gates follow their enables and the SRAMs may be selected.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports m_axis_tile_*]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set register [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# clk: visibility stream
# ----------------------------------------------------------------------------
set vis_in  [get_ports s_axis_vis_* -filter "direction == input"]
set vis_out [get_ports s_axis_vis_* -filter "direction == output"]
set_input_delay  {*}$compute -max 400 $vis_in
set_input_delay  {*}$compute -min 0   $vis_in
set_output_delay {*}$compute -max 400 $vis_out
set_output_delay {*}$compute -min 0   $vis_out

# ----------------------------------------------------------------------------
# clk: tile stream
# ----------------------------------------------------------------------------
set tile_in  [get_ports m_axis_tile_* -filter "direction == input"]
set tile_out [get_ports m_axis_tile_* -filter "direction == output"]
set_input_delay  {*}$compute -max 500 $tile_in
set_input_delay  {*}$compute -min 0   $tile_in
set_output_delay {*}$compute -max 500 $tile_out
set_output_delay {*}$compute -min 0   $tile_out

# ----------------------------------------------------------------------------
# pclk: APB
# ----------------------------------------------------------------------------
set apb_in  [get_ports apb_* -filter "direction == input"]
set apb_out [get_ports apb_* -filter "direction == output"]
set_input_delay  {*}$register -max 4500 $apb_in
set_input_delay  {*}$register -min 0    $apb_in
set_output_delay {*}$register -max 4500 $apb_out
set_output_delay {*}$register -min 0    $apb_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains carry no functional data, so the scan ports take the shift
# mode's share of the period (45%) at the functional clocks. Chains 0 to 14
# run on clk and chain 15 on pclk.
set chain_in  {}
set chain_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend chain_in  [get_ports "scan_in\[$chain\]"]
  lappend chain_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$compute  -max 450  $chain_in
set_input_delay  {*}$compute  -min 0    $chain_in
set_output_delay {*}$compute  -max 450  $chain_out
set_output_delay {*}$compute  -min 0    $chain_out
set_input_delay  {*}$register -max 4500 [get_ports {scan_in[15]}]
set_input_delay  {*}$register -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$register -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and presetn get a nominal arrival on their own clocks so that their
# paths are traced. The bounds below replace the clock on every one of them.
set_input_delay {*}$compute  0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports presetn]

# rst_n is asynchronous and enters clk only through u_reset_sync, so one clk
# period bounds its wire.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_reset_sync.stage1_q*]
# No hold check on the rst_n synchronizer, whose second stage covers release.
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_reset_sync.stage1_q*]

# rst_n also enters pclk through u_compute_reset_sync, bounded by one pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_apb.u_compute_reset_sync.stage1_q*]
# No hold check on that synchronizer either, for the same reason.
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_apb.u_compute_reset_sync.stage1_q*]

# presetn is asynchronous and enters pclk only through u_preset_sync, bounded
# by one pclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_cells u_apb.u_preset_sync.stage1_q*]
# No hold check on the presetn synchronizer, whose second stage covers release.
set_false_path -hold -from [get_ports presetn] -to [get_cells u_apb.u_preset_sync.stage1_q*]

# rst_n and presetn also gate the stream handshakes and apb_pready at the
# ports, so that these fall with the reset. One period of the port's clock,
# its output delay included, bounds the gate and its wires as it bounds a
# register's output.
set reset_handshakes [get_ports {s_axis_vis_tready m_axis_tile_tvalid}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $reset_handshakes
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]
# No hold check on the gates, since each handshake's own register is held low
# by the synchronized reset when the port is released.
set_false_path -hold -from [get_ports rst_n] -to $reset_handshakes
set_false_path -hold -from [get_ports presetn] -to [get_ports apb_pready]

# ----------------------------------------------------------------------------
# clk and pclk: register crossing
# ----------------------------------------------------------------------------
set request [get_cells {u_apb.req_q* u_apb.addr_q* u_apb.wdata_q* u_apb.write_q*}]
set answer  [get_cells {u_facet_table.ack_q* u_facet_table.rdata_q* u_facet_table.error_q*}]
set capture [get_cells {u_apb.u_ack_sync.stage1_q* u_apb.prdata_q* u_apb.pslverr_q*}]

# The request and its held address, data and direction are read in clk only
# after the request has passed u_req_sync. One clk period is less than that
# synchronizer's two, so the held words settle first.
set_max_delay 1000 -ignore_clock_latency -from $request -to [get_clocks clk]
# No hold check into clk, since the held words stay still while req is high.
set_false_path -hold -from $request -to [get_clocks clk]

# The acknowledge and the held read data and error flag are captured into
# prdata and pslverr only after u_ack_sync, so one clk period bounds them.
set_max_delay 1000 -ignore_clock_latency -from $answer -to $capture
# No hold check into pclk, since the held answer stays still while ack is high.
set_false_path -hold -from $answer -to $capture
