source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_en is held low so that the scan flops capture D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# lookup ports 0 and 1, west edge
set core_outside [at_mean_arrival clk]
set west_inputs [get_ports {p0_* p1_*} -filter "direction == input"]
set west_outputs [get_ports {p0_* p1_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 400 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 450 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# lookup ports 2 and 3, south edge
set south_inputs [get_ports {p2_* p3_*} -filter "direction == input"]
set south_outputs [get_ports {p2_* p3_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 500 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max 500 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# scan pins at speed
# Chain 15 holds the ring_clk flops, so its pins are timed against ring_clk.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# register ring, north edge
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_node_id[*] ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ring scan chain at speed
set_input_delay {*}$ring_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# clock domain crossings
# Every crossing is bounded to 1000 ps, one functional core clock period. That keeps the
# synchronizers' resolution time, and it lies far inside the ring cycle by which the held buses lead
# their request.
set ring_request [get_cells ring_request_reg]
set ring_buses [get_cells {ring_write_reg ring_address*_reg ring_write_data*_reg}]
set core_levels [get_cells {core_ack_reg core_ready_reg}]
set core_buses [get_cells {core_read_data*_reg u_regs.core_status*_reg}]
set level_synchronizers [get_cells {u_regs.u_request_sync.stage_first_reg u_ring_node.u_ack_sync.stage_first_reg u_ring_node.u_ready_sync.stage_first_reg}]

# request into the core's synchronizer
# The request is a level that passes a two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $ring_request -to $level_synchronizers
# request, hold
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from $ring_request -to $level_synchronizers

# address, write data and write flag into the core registers
# They are loaded one ring cycle before the request rises and held until the acknowledge falls, so
# the core samples them only while they are stable.
set_max_delay 1000 -ignore_clock_latency -from $ring_buses -to [get_clocks clk]
# held buses into the core, hold
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from $ring_buses -to [get_clocks clk]

# acknowledge and core ready into the ring node's synchronizers
# Both are levels that pass two-flop synchronizers.
set_max_delay 1000 -ignore_clock_latency -from $core_levels -to $level_synchronizers
# acknowledge and core ready, hold
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from $core_levels -to $level_synchronizers

# read data and status into the ring node
# The core holds them from before the acknowledge rises until the request falls, and the ring node
# captures them only after it has seen the acknowledge through its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $core_buses -to [get_clocks ring_clk]
# held buses into the ring node, hold
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from $core_buses -to [get_clocks ring_clk]

# asynchronous resets
# Each reset clears its two-flop synchronizer without a clock and is released through it. The port
# delay is zero, and the bound below takes the place of the recovery check against the clock.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_core_reset_sync.stage_first_reg core_reset_synced_reg}]
# core reset, removal
# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# ring reset into its synchronizer
# Asserted without a clock and released through its two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells {u_ring_reset_sync.stage_first_reg ring_reset_synced_reg}]
# ring reset, removal
# An asynchronous input has no hold relation to ring_clk.
set_false_path -hold -from [get_ports ring_rst_n]
