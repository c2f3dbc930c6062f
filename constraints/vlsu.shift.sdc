# vlsu scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take a 10% derate at every corner.
foreach memory {fakeram7_64x256 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# Scan enable and test mode are held active while the chains shift.
set_case_analysis 1 [get_ports {scan_en scan_mode}]
# Both resets stay released while the chains shift. With scan_mode high they
# reach the synchronizer flops directly, whose removal checks would otherwise
# time a tester edge that never comes during shift.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set ring_scan_inputs [get_ports {scan_in[6] scan_in[7]}]
set ring_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 4000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 4000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 4000 $ring_scan_inputs
set_input_delay {*}$ring_clock -min 0 $ring_scan_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0 $ring_scan_outputs

# functional ports on the tester clocks
set core_inputs [get_ports {vi_cmd_valid vi_cmd_data[*] vi_idx_valid vi_idx_last vi_idx_data[*] ch_rsp_valid[*] ch_rsp_tag[*] ch_credit[*]}]
set core_outputs [get_ports {vi_cmd_ready vi_idx_ready cp_valid[*] cp_store[*] cp_vreg[*] cp_elem[*] cp_tag[*] cp_size[*] cp_offset[*] ch_req_valid[*] ch_req_data[*]}]
set ring_inputs [get_ports {ring_si ring_shift ring_update}]
set ring_outputs [get_ports {ring_so ring_busy}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# clock domain crossings
# Ring to core: the update request toggle and the ring reset enter through
# vlsu_sync, and the ring contents are copied only while ring_busy holds them
# still, so each path must settle within one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same ring to core crossings have no hold relation between the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: the acknowledge toggle and the core reset flag enter the ring
# side through vlsu_sync, bounded to one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same core to ring crossings have no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
