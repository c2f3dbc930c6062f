# vlsu_tile functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  # Scan shift is off in functional mode. The implementation flow leaves the
  # enable free instead, so that the shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The enable is static in both modes, so the flow times it on clk alone and
  # drops its paths into the ring domain, which would be a false crossing.
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Interface budgets
# The request registers drive the spine arbiters up to about 210 um away,
# which arbitrate and register a grant in the same cycle, so the outside gets
# 800 ps and the tile keeps clock-to-output and its pin wire. Grants return
# from registers across the same 210 um (about 250 ps), and the tile keeps
# 760 ps to retire or return its entries. Busy, command, index, cfg_apply
# and the bank timings come from registers at most 250 um away and are
# registered at the tile input, as cmd_done and idx_credit leave from registers, so the outside
# gets 700 ps of each of those cycles.
#
# Every one of those inputs leaves a top register, whose fastest
# clock-to-output at FF (SLVT, least load, early derate) is 23.5 ps, so the
# tile assumes 25 ps of minimum delay outside. With 0 ps the tile's own hold
# repair put delay cells behind the command pins of every tile, and the far
# tiles' setup paths, whose spine wire already covers the hold, paid for
# them. The top's hold check reads the tile's view and repairs any input
# whose wire falls short.

# Requests and grants
set_output_delay {*}$core -max 800 [get_ports {req_valid[*] req[*]}]
set_output_delay {*}$core -min 0 [get_ports {req_valid[*] req[*]}]
set_input_delay {*}$core -max 350 [get_ports {grant[*]}]
set_input_delay {*}$core -min 25 [get_ports {grant[*]}]

# Bank busy
set_input_delay {*}$core -max 700 [get_ports {bank_busy[*]}]
set_input_delay {*}$core -min 25 [get_ports {bank_busy[*]}]

# Command and index broadcast
set_input_delay {*}$core -max 700 [get_ports {cmd_valid cmd[*] idx_valid[*] idx_data[*]}]
set_input_delay {*}$core -min 25 [get_ports {cmd_valid cmd[*] idx_valid[*] idx_data[*]}]
set_output_delay {*}$core -max 700 [get_ports {cmd_done idx_credit}]
set_output_delay {*}$core -min 0 [get_ports {cmd_done idx_credit}]

# Settings
set_input_delay {*}$core -max 700 [get_ports {cfg_apply load_busy[*] store_busy[*]}]
set_input_delay {*}$core -min 25 [get_ports {cfg_apply load_busy[*] store_busy[*]}]

# Reset, tile number and core scan
set_input_delay {*}$core -max 556 [get_ports {rst_n tile_id[*] scan_en scan_in[0] scan_in[1]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n tile_id[*] scan_en scan_in[0] scan_in[1]}]
set_output_delay {*}$core -max 556 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1]}]

# Ring, its reset and the ring scan chain
set_input_delay {*}$ring -max 4000 [get_ports {ring_si ring_shift_en ring_rst_n scan_in[2]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_si ring_shift_en ring_rst_n scan_in[2]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_so scan_out[2]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_so scan_out[2]}]

# Ring to core crossing
# The active masks copy the ring segment on cfg_apply. The ring controller
# may not shift while ring_busy is high, so the ring data is stable for the
# whole handshake and one core period bounds the copy.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same copy has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
