source /opt/signoff/sdc.tcl

# core clock
set core_period 841.7
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# the flow sets clock_tree_built before it reads this file again after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_en is held low, so every scan flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry twice the derate of the
# cells to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# candidates in
set_input_delay {*}$core -max 340 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core -max 340 [get_ports cand_ready]
set_output_delay {*}$core -min 0 [get_ports cand_ready]

# original fill
set_input_delay {*}$core -max 380 [get_ports {org_fill_valid org_fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {org_fill_valid org_fill_data[*]}]
set_output_delay {*}$core -max 380 [get_ports org_fill_ready]
set_output_delay {*}$core -min 0 [get_ports org_fill_ready]

# reference fill
set_input_delay {*}$core -max 420 [get_ports {ref_fill_valid ref_fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ref_fill_valid ref_fill_data[*]}]
set_output_delay {*}$core -max 420 [get_ports ref_fill_ready]
set_output_delay {*}$core -min 0 [get_ports ref_fill_ready]

# results out
set_input_delay {*}$core -max 340 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]
set_output_delay {*}$core -max 340 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {result_valid result_data[*]}]

# subblock vectors out
set_input_delay {*}$core -max 380 [get_ports vector_ready]
set_input_delay {*}$core -min 0 [get_ports vector_ready]
set_output_delay {*}$core -max 380 [get_ports {vector_valid vector_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {vector_valid vector_data[*]}]

# register ring
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan chains
# The chain ports carry nothing while scan_en is low. They are timed against
# their chain's clock so that their buffers stay small, with 420 ps on the
# core chains in every speed grade and the ring budget on the ring chain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 420 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 420 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# resets
# rst_n is asserted asynchronously and reaches only the first stage of its
# synchronizer. The path is bounded by the functional core period and has no
# hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asserted asynchronously and reaches only the first stage of its
# synchronizer. The path is bounded by the functional core period and has no
# hold check.
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# register ring handshakes
# Each request and acknowledge reaches only the first stage of a synchronizer
# in the other domain, and the held snapshot is copied only while the
# synchronized request is high, two ring cycles or more after the snapshot
# last changed. These paths are bounded by the functional core period and
# have no hold check.
# core to ring
set ring_capture [get_pins {u_ring.snapshot_request_sync.capture_stage*/D u_ring.clear_acknowledge_sync.capture_stage*/D u_ring.copy*/D u_ring.clear_done*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $ring_capture
set_false_path -hold -from [get_clocks clk] -to $ring_capture

# ring to core
set core_capture [get_pins {u_ring.snapshot_acknowledge_sync.capture_stage*/D u_ring.clear_request_sync.capture_stage*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to $core_capture
set_false_path -hold -from [get_clocks ring_clk] -to $core_capture
