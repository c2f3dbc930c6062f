# vlsu_tile scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Every scan flop takes SI and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Tester inputs and outputs at 40% of the shift period
set core_inputs [get_ports {rst_n tile_id[*] cmd_valid cmd[*] idx_valid[*] idx_data[*] grant[*] bank_busy[*] cfg_apply load_busy[*] store_busy[*] scan_in[0] scan_in[1]}]
set core_outputs [get_ports {req_valid[*] req[*] cmd_done idx_credit scan_out[0] scan_out[1]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# The broadcast inputs leave top registers in this mode too, with the same
# 25 ps of minimum delay as in functional mode.
set_input_delay {*}$core -min 25 [get_ports {cmd_valid cmd[*] idx_valid[*] idx_data[*] grant[*] bank_busy[*] cfg_apply load_busy[*] store_busy[*]}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set ring_inputs [get_ports {ring_si ring_shift_en ring_rst_n scan_in[2]}]
set ring_outputs [get_ports {ring_so scan_out[2]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Ring to core crossing
# The tester runs both clocks, but the mask copy between them is the same
# asynchronous crossing as in functional mode and keeps its bound.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation between the two clocks on that copy.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
