# ============================================================================
# shift.sdc
# Scan shift mode constraints of frg_slice
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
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
# Scan shift is on in this mode, so every scan flop takes its SI input, the
# clock gates are held open and the SRAMs are deselected.
set_case_analysis 1 [get_ports scan_en]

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
# clk: streams and chains 0 to 14
# ----------------------------------------------------------------------------
set compute_in  [get_ports {s_axis_vis_* m_axis_tile_*} -filter "direction == input"]
set compute_out [get_ports {s_axis_vis_* m_axis_tile_*} -filter "direction == output"]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend compute_in  [get_ports "scan_in\[$chain\]"]
  lappend compute_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$compute -max 4500 $compute_in
set_input_delay  {*}$compute -min 0    $compute_in
set_output_delay {*}$compute -max 4500 $compute_out
set_output_delay {*}$compute -min 0    $compute_out

# ----------------------------------------------------------------------------
# pclk: APB and chain 15
# ----------------------------------------------------------------------------
set register_in  [concat [get_ports apb_* -filter "direction == input"] [get_ports {scan_in[15]}]]
set register_out [concat [get_ports apb_* -filter "direction == output"] [get_ports {scan_out[15]}]]
set_input_delay  {*}$register -max 4500 $register_in
set_input_delay  {*}$register -min 0    $register_in
set_output_delay {*}$register -max 4500 $register_out
set_output_delay {*}$register -min 0    $register_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and presetn get a nominal arrival on their own clocks so that their
# paths are traced. The bounds below replace the clock on every one of them.
set_input_delay {*}$compute  0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports presetn]
set rst_n_sync   [get_cells {u_reset_sync.stage1_q* u_apb.u_compute_reset_sync.stage1_q*}]
set presetn_sync [get_cells u_apb.u_preset_sync.stage1_q*]

# rst_n is asynchronous and enters each domain only through a synchronizer,
# so one shift period bounds its wire.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to $rst_n_sync
# No hold check on the rst_n synchronizers, whose second stage covers release.
set_false_path -hold -from [get_ports rst_n] -to $rst_n_sync

# presetn is asynchronous and enters pclk only through u_preset_sync, bounded
# by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to $presetn_sync
# No hold check on the presetn synchronizer, whose second stage covers release.
set_false_path -hold -from [get_ports presetn] -to $presetn_sync

# rst_n and presetn also gate the stream handshakes and apb_pready at the
# ports. One shift period, the output delay included, bounds the gates.
set reset_handshakes [get_ports {s_axis_vis_tready m_axis_tile_tvalid}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to $reset_handshakes
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]
# No hold check on the gates, since the handshakes carry nothing in shift.
set_false_path -hold -from [get_ports rst_n] -to $reset_handshakes
set_false_path -hold -from [get_ports presetn] -to [get_ports apb_pready]

# ----------------------------------------------------------------------------
# clk and pclk: register crossing
# ----------------------------------------------------------------------------
# The chains keep to one clock each, so the only paths between clk and pclk
# are those of the register handshake. In shift every flop takes its scan
# input, so these paths carry nothing and keep the functional bounds.
set request [get_cells {u_apb.req_q* u_apb.addr_q* u_apb.wdata_q* u_apb.write_q*}]
set answer  [get_cells {u_facet_table.ack_q* u_facet_table.rdata_q* u_facet_table.error_q*}]
set capture [get_cells {u_apb.u_ack_sync.stage1_q* u_apb.prdata_q* u_apb.pslverr_q*}]

# The held request words are read in clk only after u_req_sync, so one shift
# period bounds them.
set_max_delay 10000 -ignore_clock_latency -from $request -to [get_clocks clk]
# No hold check into clk, since no flop captures its data input in shift.
set_false_path -hold -from $request -to [get_clocks clk]

# The held answer is captured in pclk only after u_ack_sync, so one shift
# period bounds it.
set_max_delay 10000 -ignore_clock_latency -from $answer -to $capture
# No hold check into pclk, since no flop captures its data input in shift.
set_false_path -hold -from $answer -to $capture
